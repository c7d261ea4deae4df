Bank placement
==============

Three placements of ``grf_bank`` decided something. Each ran the flow
through scan swap, global placement, scan stitching, repair and detailed
placement, on 8 threads, and timed the result at SS and FF with the flow
constraints (5% OCV, 30 ps setup and 8 ps hold uncertainty, ideal clocks).
The figures come from ``build/grf_bank/reports/3_place_summary.rpt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist from
     - Write-port budget
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
     - Worst start
   * - 2
     - ``2695175``
     - 50%
     - -138.2
     - -153,284
     - +13.6
     - ``wr_idx``, ``own_out``
   * - 3
     - ``7203319``
     - 30%
     - -94.7
     - -64,993
     - +13.0
     - ``hold``
   * - 4
     - ``7203319``
     - 30%
     - -65.1
     - -21,324
     - +6.1
     - ``wr_idx``

Run 2
-----

The worst paths started at the write index and at ``own_out``::

    Startpoint: wr_idx[5] (input port clocked by clk)
    Endpoint: own_nat_reg (rising edge-triggered flip-flop clocked by clk)
                          555.5  555.5 v input external delay
     3   21.8   17.3   32.4  611.8 v _52772_/Y (BUFx12f_ASAP7_75t_L)
     ...
     1   10.9   78.8   51.0 1147.2 ^ _49833_/Y (AO22x2_ASAP7_75t_L)
                                  -138.2   slack (VIOLATED)

Each write index is compared with the thirteen read indices of R2, R3 and
SD, and every hit drives the 65 bits of its merge across the 164 um width,
through six buffers. The write ports arrived at half the cycle because the
router selected them from WB1. ``own_out`` crossed the bank unregistered to
the 65 bits of port 0 inside 25% of the cycle and missed by 119 ps.

Two RTL changes followed. The bank registers the port 0 select
(``7203319``), and the router registers its bank write ports (``c948326``),
so the bank's write-port budget drops from 50% to 30%.

Run 3
-----

With the new netlist the worst path moved to ``hold``, the stall that
freezes R2 and R3, which reaches about 950 loads through a chain of eleven
buffers::

    Startpoint: hold (input port clocked by clk)
    Endpoint: r2_idx[27]_reg (rising edge-triggered flip-flop clocked by clk)
                          444.4  444.4 ^ input external delay
     1   26.8  109.8   69.7  514.1 ^ hold (in)
     ...
                                   -94.7   slack (VIOLATED)

Run 4
-----

Repair used SLVT for 5.2% of the cells in this run. The worst path is the write row decode, whose select crosses the width to the
storage data muxes::

    Startpoint: wr_idx[8] (input port clocked by clk)
    Endpoint: entry_word[973]_reg (rising edge-triggered flip-flop clocked by clk)
                          333.3  333.3 ^ input external delay
     2    1.7   30.8   56.2  640.5 ^ _59638_/Y (AND4x1_ASAP7_75t_L)
     5   17.4   27.7   74.5  770.9 ^ wire1472/Y (BUFx16f_ASAP7_75t_R)
     ...
                                   -65.1   slack (VIOLATED)

The placement-stage global route shows that the bank is not routable as
placed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              357172        446046          124.88%            12 /  2 / 121163
    M3              465391        518293          111.37%             2 / 13 / 98833
    M4              359150        403596          112.38%            11 /  2 / 70178
    M5              359148        333170           92.77%             1 / 10 / 42771
    M6              167066        159764           95.63%             6 /  1 / 13872
    Total          1707927       1860869          108.95%            32 / 28 / 346817

Diagnosis and next step
-----------------------

Both remaining problems come from signals that span the bank's width. Each
storage bit feeds twelve read muxes and a thirteenth for SD, and each
decoded write or read select crosses all 65 bit slices. The next run should
replicate the write decode and the write-through compares per byte slice,
so that only the 5-bit indices cross the width, and place each bit slice's
storage, muxes and R3 together in regions under its pins. The starting
utilization is held at the specification's 46%, so the congestion must be
cut by structure, not by area. The floorplan snaps the core height to 2.16
um, which gives a starting utilization of 44.8%.

Not run: clock tree, routing, timing at the top with these views.
