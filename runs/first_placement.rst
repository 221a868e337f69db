First placement of both levels
==============================

Both levels were taken through synthesis, floorplan, scan swap, global placement, chain stitching and ``repair_design`` by ``make place-aou_slice`` and ``make place-aou`` at six threads. The RTL changed between the runs, so the earlier rows are on older RTL. Timing is at the slow corner with the scan flops in place and before any setup repair, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Die (um)
     - Cells and taps
     - Cell area (um2)
     - Utilization
     - WNS ``clk`` (ps)
     - TNS ``clk`` (ps)
   * - P1
     - slice, ``WAIT_DEPTH`` 32
     - 79.92 x 75.6
     - 15,037
     - 2,081
     - 54.4%
     - -36.4
     - -241.8
   * - P2
     - slice, 48
     - 104.976 x 75.6
     - 21,271
     - 3,153
     - 54.9%
     - -35.0
     - -122.5
   * - P3
     - slice, 48
     - 105.84 x 75.6
     - 21,654
     - 3,191
     - 55.1%
     - -50.2
     - -194.7
   * - P4
     - slice, 48, early wait-buffer compare
     - 104.976 x 75.6
     - 21,058
     - 3,137
     - 54.9%
     - -13.4
     - -51.5
   * - P5
     - top
     - 292.896 x 161.46
     - 20,790
     - 2,494
     - 55.2% of the column
     - -111.8
     - -9,331
   * - P8
     - top
     - 293.328 x 161.46
     - 20,936
     - 2,528
     - 55.2% of the column
     - -116.5
     - -9,498

Slice
-----

At depth 48 the wait-buffer search missed (P3: about -146 ps on the path to ``woken_tag`` when timed alone). The compare of every entry's bucket was moved a stage earlier into a registered match vector, with a bypass compare for the entry enqueued at the same edge, and the free-entry search became a log-depth prefix. In P4 the search has +79 ps and the S3 read-modify-write loop +31 ps. The eight failing endpoints in P4 are output ports (``iss_fast``, ``init_done``, ``mbist_fail``, ``iss_tag[8]``, ``err_underflow``), each a flop and one inverter placed too far from the east edge for the slice's 150 ps share. Setup repair after the clock tree is expected to take them.

The flow SDC first gave ``scan_en`` and ``test_mode`` a 509 ps input delay on the 909 ps clock, and their buffer trees into about 4,000 ``SE`` pins missed by up to 955 ps, hiding the functional paths. Both pins are static within a mode, so they now get the whole core period.

Top
---

Every failing path of the worst fifteen in P8 starts at ``host_ready`` (450 ps input delay) and ends at ``u_host_out.host_desc[*]`` through seven or eight cells, because ``host_ready`` selects the next value of all 137 output bits. The placer's routability estimate ended at a weighted congestion of 1.05, with about 21% of its tiles over capacity during the routability passes, probably over the slices where the top has only M7. Global routing has not yet confirmed or cleared it.

The die is 293.3 x 161.5 um, 1.82:1 rather than 2:1. The slice cannot be lower than about 70 um, because its banks stand two high, and at 54% the slice of this RTL is 105 um wide.
