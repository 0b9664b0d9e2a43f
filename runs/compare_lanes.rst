Setting COMPARE_LANES, runs place-cl34 and place-cl17
=====================================================

The number of pattern compare units is the design's size setting. The plan
expected about 50,000 placed instances at 34 units, and the accepted range is
17 to 34. Runs place-cl34 and place-cl17 took the first synthesis and
placement at both ends of the range on the same RTL, with the flow of commit
423a8e1.

.. list-table::
   :header-rows: 1

   * - Run
     - ``COMPARE_LANES``
     - Synthesized cells
     - Flops
     - Cell area (um2)
     - Placed instances
   * - place-cl34
     - 34
     - 43,915
     - 9,222
     - 9,092
     - 54,720
   * - place-cl17
     - 17
     - 41,847
     - 8,814
     - 8,722
     - 51,854

Each compare unit costs about 122 synthesized cells and 169 placed
instances, so the whole range moves the count by under 3,000. The value 17
comes nearest 50,000, and the project uses it. The design is then about 4%
above the estimate, with every unit at the plan's size, and nothing was added
or removed to move the count. At 17 the compare runs in two phases of 17 lanes
each, which doubles the compare time in training and leaves flit throughput
unchanged.

The placed count includes tap cells, tie cells and the buffers of placement
repair. Clock tree, hold and timing repair will add to it.
