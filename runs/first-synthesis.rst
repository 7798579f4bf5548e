First synthesis and CHILDREN_PER_STEP
=====================================

The first synthesis of each level at SS, with registers kept by name and
instantiated clock gates kept, gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Clock gates
     - Macros
   * - ``svot_partition`` (``CHILDREN_PER_STEP`` = 8)
     - about 26,000
     - 16,329
     - 4,987
     - 36
     - 12
   * - ``svot_cluster``, top logic only
     - about 15,000
     - 17,120
     - 8,311
     - 72
     - 0

The partition's parameter may lie between 4 and 8 and is set to the value
that comes nearest 26,000 cells. At 8 the partition is already 10,000 cells
below the estimate, and 4 would only remove slab-test logic, so we keep 8.
No logic was added to reach the estimate. The outline keeps room for about
2,000 hold buffers, which are not in the count above.

The cluster holds eight partitions of 12 macros each, 96 in all
(``fakeram_256x64`` x 32, ``fakeregfile_128x64`` x 24,
``fakeregfile_32x46`` x 40).

About 4,600 of the top's registers are the merge buffers that the credit
scheme needs (four entries of 88 bits at each hop input and at the east
edge), which is most of the excess over the top's estimate.
