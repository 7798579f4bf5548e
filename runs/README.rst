Runs
====

We keep one row per run in ``runs.csv`` and a short record of each run that
decided something. Figures are at SS with 5% derate and 33 ps setup
uncertainty unless a record says otherwise. Placement figures use ideal
clocks, so hold is read only after the clock tree.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1

Records
-------

- ``first-synthesis.rst``: cell counts at the first synthesis and the
  value of ``CHILDREN_PER_STEP``.
- ``partition-place-1.rst``: the partition placed on its floorplan.
- ``cluster-place-1.rst``: the top placed with eight partition abstracts.
- ``bench-1.rst``: the first passing testbench runs and the workload's
  record rate.
