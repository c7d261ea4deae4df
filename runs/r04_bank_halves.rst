Bank halves and the first routing
=================================

Run 6 placed the bank at a target density of 0.50 and met the placement
target, but after the clock tree (1,174 tree cells and 798 hold buffers)
the global route still overflowed::

    Total          1529331       1116176           72.98%             9 /  7 / 1562

The 888 congestion markers lay in the middle of the south half (x from 50
to 90 um, y from 10 to 40 um), in both directions, one or two tracks over
in each cell. That is where the index pins enter and where the read
decoders sat: the 416 decoded selects of the twelve read ports and SD left
the middle for both sides, together with the write-through compares.

Run 7 (commit ``416c5f3``) gives each half of the bank its own copy of the
R2 and R3 indices, so that the decoders and compares of a half sit in that
half and only the 65 index bits cross the middle. Half 0 holds bits 31 to 0
and NaT, half 1 bits 63 to 32, as the pins lie. The copies cost 130 flops
and a second set of decoders.

.. list-table::
   :header-rows: 1

   * - Bank, placement
     - Run 6 (``4d54897``)
     - Run 7 (``416c5f3``)
   * - Synthesized cells
     - 29,173
     - 31,409
   * - Core (um)
     - 155.52 x 77.76
     - 159.84 x 79.92
   * - Placed cells
     - 40,132
     - 40,645
   * - SS setup WNS (ps)
     - -44.9
     - -0.7
   * - SS TNS (ps)
     - -4,058
     - -1.7
   * - FF hold WNS (ps)
     - +11.5
     - +10.6
   * - SLVT share
     - 3.7%
     - 1.8%
   * - Global-route usage, M2 to M6
     - 66.0%
     - 54.0%
   * - Global-route overflow at placement
     - 3,085
     - 1,164

The figures come from ``build/grf_bank/reports/3_place_summary.rpt`` and
``3_place_congestion.rpt`` of each run, on 8 threads.
