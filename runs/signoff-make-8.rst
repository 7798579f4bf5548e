Sign-off run signoff-make-8: make signoff as it stands
======================================================

``make signoff`` from a clean clone with an empty build folder and the lock copied beside
it, on 15 cores, first of commit ``8460132`` (release 1.6's final head), then of commit
``71f32fc`` on the same build. Only the Makefile's defaults were given: no
``SIGNOFF_FLAGS``.

Commit 8460132
--------------

``make signoff`` built both grades from RTL to GDS and exited 2 after 2 h 46 min (9,962 s).
The four sign-off runs gave SIGNOFF PASS (29, 30, 29 and 30 checks) without the release
bars. Every own check of both grades passed but ``check-targets-ghz`` of each grade,
whose targets ``partition sign-off`` and ``top sign-off`` require SIGNOFF PASS with the
release bars::

    target partition sign-off: FAIL SIGNOFF PASS svot_partition-900, without the release bars
    target top sign-off: FAIL SIGNOFF PASS svot_cluster-900, without the release bars
    grade targets: FAIL: partition sign-off, top sign-off
    target partition sign-off: FAIL SIGNOFF PASS svot_partition_1ghz, without the release bars
    target top sign-off: FAIL SIGNOFF PASS svot_cluster_1ghz, without the release bars
    grade targets: FAIL: partition sign-off, top sign-off
    900 MHz partition sign-off exit 0, 900 MHz top sign-off exit 0, 900 MHz own checks exit 2, 1 GHz partition sign-off exit 0, 1 GHz top sign-off exit 0, 1 GHz own checks exit 2, mutant proofs exit 0

All other targets of both grades were met. The summary also printed the last line of
each bad input that an own check must reject, such as ``ir map: FAIL, combined drop
above the 2.4% that both levels share: VDD 2.571%``; each of those had failed for its
stated reason, as the check requires.

Commit 71f32fc
--------------

``make signoff`` takes ``SIGNOFF_FLAGS = --release`` by default, and each bad input
prints one line, ``NAME: PASS, bad input rejected as it must be; the check said: ...``.
On the same build folder make found every layout up to date (the layouts' inputs did not
change), so the run repeated the four sign-off runs, both grades' own checks and the
mutant proofs. It exited 0 after 2 h 05 min (7,518 s)::

    SIGNOFF PASS svot_partition-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS svot_cluster-900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS svot_partition_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS svot_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    grade targets: PASS 44
    grade targets: PASS 44
    900 MHz partition sign-off exit 0, 900 MHz top sign-off exit 0, 900 MHz own checks exit 0, 1 GHz partition sign-off exit 0, 1 GHz top sign-off exit 0, 1 GHz own checks exit 0, mutant proofs exit 0

Each report says it was made with the release bars. The figures read back from the
reports equal release 1.6's (setup +32.8, +173.4 and +27.4 ps, hold +7.8, +6.7 and
+8.1 ps for svot_partition-900, svot_cluster-900 and svot_partition_1ghz), and all 44
targets of each grade were met. The 17 bad inputs of the own checks each printed
``NAME: PASS, bad input rejected as it must be``; the bench's broken designs and bad
monitors print ``FAIL as expected`` lines, as before.

Not run here
------------

``make handoff``, ``make handoff-900`` and ``make ghz-repeat`` were not run on this build.
Commit 71f32fc's run repeated the sign-off runs and checks on the layouts built from
8460132, which make found up to date; it did not build them anew.
