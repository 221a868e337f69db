Release 1.2 ECO
===============

The top row, which reached the die's north edge, was removed from the routed 1.1 top by the ECO stage ``flow/aou/eco_north.tcl`` (:doc:`../doc/physical`, Release 1.2 ECO and Where the core ends). The runs Y1 to Y6 below were made on a development build of commit cf9766b (release 1.1), rebuilt from an empty build folder on this machine, with the stage applied to its ECO top. The clean release run N2 is recorded in :doc:`release_1v2`.

What the stage found and removed
--------------------------------

From the stage's log (``build/north/logs/asap7/aou/base/6_0_north.log``) in Y2:

.. list-table::
   :header-rows: 1

   * - Item
     - Found and done
   * - Rows whose upper edge lies on the north edge (y = 161.73 to 162.0 um, MX)
     - 3 row segments, ``ROW_597_2`` (x = 115.128 to 123.12 um), ``ROW_597_3`` (142.02 to 173.34 um) and ``ROW_597_4`` (192.24 to 200.232 um), between the north slices and the descriptor macros; deleted after their cells
   * - Cells in those rows
     - 56: 7 tap cells (6 at the segments' ends, ``TAP_TAPCELL_ROW_597_3_3367`` inside), 47 fill and decap cells, and 2 clock cells; no logic, scan or tie cell
   * - Deleted cells
     - the 7 tap cells and the 47 fill and decap cells
   * - Moved cells
     - ``u_desc_ram_0.u_clock_gate.clock_delay_12850`` from (143.910, 161.730) to (143.910, 161.190) um, and ``u_desc_ram_1.u_clock_gate.clock_delay_12851`` from (169.938, 161.730) to (169.938, 161.190) um: 0.54 um each, two rows down. Both are BUFx4 delay buffers between a descriptor macro's clock gate and the macro's clock pin. The legalizer placed both at the same x, two rows down.
   * - Fill removed to make room
     - 348 fill and decap cells within 6 um of the two cells, put back by the fill step after routing
   * - Stored core
     - from (0, 0.54) to (315.36, 162.0) um before, to (315.36, 161.73) um after: the bounding box of the remaining rows
   * - Supply shapes centred on the north edge, deleted
     - the ``VSS`` rail of the removed rows' upper boundary, 3 segments on M1 and 3 on M2, its 3 M1 to M2 via arrays, and 11 via stacks to the M5 straps (11 each of ``VIA23``, ``VIA34`` and ``VIA45``) with their 11 M3 pads
   * - Supply shapes cut back to the die
     - 11 M5 straps of ``VSS``, each to the top of its last via inside the core (the rail at 161.46 um), 11 M9 strap ends and 117 M9 pin shapes to the edge; no strap deleted, M7 left as it is
   * - Nets routed again
     - 4: ``clknet_1_0_0_clk_regs`` and ``clknet_2_3_0_clk_regs`` into the two buffers, ``u_desc_ram_0.u_clock_gate.delayed_clock_12846`` and ``u_desc_ram_1.u_clock_gate.delayed_clock_12847`` out of them. The router went from 27 violations to none in four iterations, in 8 min 52 s on eight threads.
   * - Tap rule after the stage
     - holds in all 1,359 remaining rows, the farthest site 24.948 um from a tap of its own row (limit 25 um, the platform's tap distance), as in 1.1
   * - Shapes outside the die after the stage
     - none, on any layer, among cells with their masters' pin and obstruction shapes, supply wires, vias, port pins, obstructions, fill and the block's bounding box

On the 1.1 database the same outline check fails on 13 layers, by up to 0.023 um past the north edge (M5 and the block's box), 0.017 um on M3, 0.012 um on M4, V3 and V4, and 0.009 um on M1, M2, V1, V2, M9, the M9 pin shapes and the cells' own M1 (``make north-checks``, ``tests/cases/north_checks.sh``). The tap rule fails on the 1.2 database with one tap deleted (``TAP_TAPCELL_ROW_287_1_3088``, whose neighbours are 99.79 um apart, leaving a site 49.9 um from a tap).

Timing of the moved cells
-------------------------

``flow/aou/north_timing.tcl`` extracted the parasitics of each database with the platform's extraction rules and read both loaded corners. Worst slack through each pin of the two buffers:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - ``u_desc_ram_0.u_clock_gate.clock_delay_12850`` A and Y
     - +185.23 ps
     - +185.48 ps
     - +222.67 ps
     - +222.19 ps
   * - ``u_desc_ram_1.u_clock_gate.clock_delay_12851`` A and Y
     - +189.28 ps
     - +189.53 ps
     - +224.26 ps
     - +223.90 ps

The paths through the buffers are those of the descriptor macros' clock, and they moved by less than 0.5 ps.

Sign-off's ``frozen`` figures
-----------------------------

``[frozen]`` of ``signoff/aou_1v2.toml`` against the routed 1.1 database (Y4):

.. list-table::
   :header-rows: 1

   * - Figure or item
     - Value
   * - ``cells_moved``
     - 2, the two excepted clock cells
   * - ``cells_added``, ``cells_removed``, ``cells_resized``
     - 0. The deleted tap and fill cells are physical-only cells, which ``frozen`` does not compare.
   * - ``nets_rerouted``
     - 18: the 4 nets that the stage removed, and parts of 14 others that the router rewired while it cleared its violations, most of them far from the north edge (y = 3.5 to 87 um): the clock roots ``clk``, ``clk_regs``, ``clknet_0_clk``, ``clknet_0_clk_regs``, ``clknet_1_1_0_clk_regs``, ``delaynet_0_clk``, ``pclk`` and ``clknet_0_pclk``, ``net3887`` and the signal nets ``_00081_``, ``_02766_``, ``_02832_``, ``_02866_`` and ``_09169_`` (a comparison of the nets of sign-off's start and final DEF). The 1.1 ECO had moved 49 such nets.
   * - ports, pins, pin order, placement, clock tree
     - 0 changes, with the two clock cells excepted. The cut M9 pin shapes did not count as a change of ``pins``, which compares the signal pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - Y1
     - the first stage, which extracted parasitics in its own session to read the moved cells' timing before the change
     - stopped by hand: the detailed router reported 242,361 violations at 30% of its first iteration, over the whole die. The routed 1.1 database, routed again with no change, showed 242,458 violations at 30% of the first iteration after ``extract_parasitics``, and 13 at 60% without it. The timing is now read in sessions of its own.
   * - Y2
     - ``make north-stage`` and ``make north-final``
     - the stage passed its own checks (above); final report and GDS written
   * - Y3
     - ``signoff run signoff/aou_1v2.toml`` on Y2, before the slice's sign-off of this build
     - FAIL in ``frozen`` (the seven deleted tap cells, listed as exceptions, matched no change), ``levels`` (no slice run in this build) and ``record`` (no row); every other check passed, DRC and LVS included
   * - Y4
     - ``--only frozen``, with only the two moved cells excepted
     - PASS
   * - Y5
     - ``--only frozen`` with ``outline`` kept (a copy of the configuration in the build folder)
     - FAIL, on the core alone: was (0, 0.54) to (315.36, 162.0), is (315.36, 161.73) um at its upper corner (review case K2)
   * - Y6
     - ``signoff run signoff/aou_1v2.toml --record``, after the slice's sign-off of this build
     - wrote the ``aou_1v2`` rows of ``runs/signoff.csv``

Sign-off's worst setup of the top went from +17.33 ps (1.1) to +17.41 ps on the same path (``rx_valid`` to ``u_receive.head_desc[54]``), and its worst hold from +6.26 ps to +5.47 ps at FF, also on the same path, the scan path from ``u_core_regs.underflow_sticky`` to ``u_merge.iss_fast_credit[3]``. Neither path goes through a moved cell. Both changes follow from the rewired pieces of the clock roots and neighbouring nets; which of them moved the hold path by 0.79 ps was not traced.

The project's checks on Y2 (``make checks-1v2``, on Y3's netlist and parasitics) passed: scan flush of 31 chains, clock insertion 362.0 ps and skew 74.0 ps at the slow corner (217.8 ps and 46.5 ps fast), flat timing in every mode at both corners, utilization of the central column 54.3% with no SLVT cell, the four-state reset simulation and the north-edge checks. The drop at the north row was read in N2, where every top's sign-off follows the slice's (:doc:`release_1v2`): at the top row, the worst ``VDD`` drop went from 3.72 to 3.60 mV and the worst ``VSS`` drop from 1.94 to 2.74 mV, against the top's worst point of 12.7 mV (1.81%) at the tag map, which did not change.
