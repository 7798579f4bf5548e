Pictures
========

Each picture in this folder, what it shows, the release of the layout and the run whose
build drew it (a run is named by its record in ``runs/``). ``make doc-pictures``
(``flow/pictures.mk``) writes the pictures marked so below from the build of a ``make
signoff`` run; the others were committed with the record of their run. Older records
name the pictures of their time: where this table gives a later run, the file has been
drawn again since, and the repository's history holds the earlier picture.

.. list-table::
   :header-rows: 1

   * - File
     - Shows
     - Release
     - Run
   * - ``cluster_1ghz_routed.png``
     - the routed top of the 1 GHz grade (README)
     - 1.6
     - release-1.6, ``make doc-pictures``
   * - ``cluster_1ghz_ir_vdd.png``, ``cluster_1ghz_ir_vss.png``
     - the top's static drop on VDD and VSS at TT on the workload run under the power
       virus, 1 GHz grade (release notes, release 1.6)
     - 1.6
     - release-1.6, ``make doc-pictures``
   * - ``cluster_routed.png``
     - the routed top of the 900 MHz grade (release notes, release 1.6)
     - 1.6
     - release-1.6, ``make doc-pictures``
   * - ``cluster_ir_vdd.png``, ``cluster_ir_vss.png``
     - the top's static drop on VDD and VSS, 900 MHz grade (release notes, release 1.6)
     - 1.6
     - release-1.6, ``make doc-pictures``
   * - ``partition_routed.png``
     - the routed partition of the 900 MHz grade with its spare cells (plan, Partition
       floorplan)
     - 1.6
     - release-1.6, ``make doc-pictures``
   * - ``spine_congestion_1ghz.png``
     - global-route usage of the 1 GHz top's spine (plan, 1 GHz grade)
     - 1.6
     - release-1.6, ``make doc-pictures``
   * - ``partition_ir_vdd.png``, ``partition_ir_vss.png``
     - the partition's static drop on VDD and VSS at FF (records of the partition's
       sign-off)
     - 1.0 (the partition of releases 1.0 to 1.2)
     - signoff-make-5
   * - ``spine_congestion.png``
     - global-route usage of the 900 MHz top's spine (plan, Spine)
     - before release 1.0
     - cluster-spine-3
   * - ``spares_partition.png``, ``spares_cluster.png``
     - the spare cell groups of both levels (plan, Spare cells)
     - 1.3
     - spares-1-2
   * - ``eco2_used_groups.png``
     - the spares and nets of the metal-only ECO in the top's west margin (ECO 2 note)
     - 1.4
     - eco-2-2
