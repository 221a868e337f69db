Release 1.1 ECO
===============

The forward-progress guard was added to the routed top of release 1.0 (the database of M3, commit d0ac70a) by the ECO stage ``flow/aou/eco_progress.tcl`` (:doc:`../doc/physical`, Release 1.1 ECO). The slices and every 1.0 cell stayed as they were. The runs below were made on a copy of the M3 build folder, with the ECO applied to it, before the clean release run N1 (:doc:`release_1v1`).

What the ECO changed
--------------------

Figures of sign-off's ``frozen`` check in X2, against the 1.0 database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 28 (6 scan flops, 16 gates, 6 BUFx2 hold buffers on the new scan paths)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 83 (34 nets had their wires removed by the stage, and the router moved 49 neighbours)
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes, with the six new flops excepted as new sinks of ``clknet_leaf_155_clk_regs``

The stage removed 496 fill and decap cells within 6 um of the ``rx_ready`` register before placing the new cells, and filling the window again gave back the same cells with the same names, so the ``placement`` item counts no change. Chain 24 grew from 457 to 463 flops. The detailed router ended with 0 violations after its sixth iteration (about 11 minutes on eight threads). The stage cut 106 supply strap ends (M9) at the die edge and kept 39 shapes that meet a via outside it or are centred on the edge.

Receive stage timing
--------------------

``make receive-paths`` on sign-off's netlists, parasitics and resolved constraints, ``func`` mode at SS (own STA, the same derates and uncertainty as sign-off):

.. list-table::
   :header-rows: 1

   * - Path
     - 1.0 (M3)
     - 1.1 (X2)
   * - Worst into the receive stage, ``rx_valid`` to ``u_receive.head_desc[54]``
     - +17.99 ps
     - +17.33 ps
   * - ``rx_valid`` through the take to the ``rx_ready`` register
     - +157.26 ps
     - +160.77 ps
   * - Stop register to the ``rx_ready`` register
     - +721.97 ps
     - +678.18 ps (through the new gate)
   * - Worst into the guard's counter
     - \-
     - +211.42 ps

The worst path of the top is still ``rx_valid`` into the receive buffer, and it lost 0.66 ps. None of its cells changed. The NAND2 that combines ``rx_valid`` with the registered ``rx_ready`` (``_19103_``) drives 0.12 fF more (8.31 to 8.43 fF, 0.64 ps), from coupling to the rerouted nets beside it, and the port reference moved by 0.66 ps. The path through the take to the ``rx_ready`` register keeps its cells, since the force joins the stop term at the register's AND3 and the stage put no hold buffer at its D input (review case E3). It gained 3.5 ps, because the register's leaf now clocks six more flops and its capture clock arrives 2.85 ps later (279.25 to 282.10 ps). Sign-off's worst setup of the top went from +17.99 ps to +17.33 ps and its worst hold stayed at +6.26 ps.

Sign-off of the development build
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - X1
     - ``signoff run signoff/aou_eco.toml`` without the bench's new case, coverage, mutants, faults and goals
     - FAIL: ``parasitics`` (16 nets without parasitics) and ``frozen`` (two exceptions that matched no change); stopped before DRC
   * - X2
     - the whole run, with the 1.1 bench
     - FAIL in ``record`` alone (no row for ``aou_eco`` in ``runs/signoff.csv``), every other check passed: setup +17.33 ps, hold +6.26 ps, port skew 25.5 ps, IR 1.81% (VDD) and 1.56% (VSS), 106.21 mW, ``woken_wait_max_cycles`` 922 (goal at most 5,074), the ``eco_guard_off`` fault caught by the bench
   * - X3
     - the whole run with ``--record``, on the X2 database
     - wrote the ``aou_eco`` rows of ``runs/signoff.csv``

The release run N1 rebuilt the 1.0 top from an empty build folder with the same routed DEF as M3, and its ECO stage gave the same routed DEF as X2, byte for byte. The project's checks on the X2 database passed: clock insertion 362.1 ps and skew 74.0 ps at the slow corner (217.8 ps and 46.4 ps fast), flat timing in every mode at both corners, utilization of the central column 54.2%, no SLVT cell, and the scan flush of all 31 chains with chain 24 at 463 flops.

What failed on the way
----------------------

* The first builds of the guard had a 4-bit count, so values of ``PROGRESS_RUN`` above 15 wrapped (``runs/progress_run.rst``). The count now has ``$clog2(PROGRESS_RUN + 1)`` bits, and the RTL asserts that it never exceeds ``PROGRESS_RUN``.
* The stage first stopped with ODB-0373: the scan-enable and clock nets are dont_touch. The stage lifts the mark for each connection and sets it again.
* ``insert_buffer`` appends a number to the buffer's name, so the stage takes the instance that it returns.
* ``odb::dbSBox_create`` takes no direction from ``getDir``, so cut shapes are created with their shape type alone.
* In X1, 16 nets had no parasitics in sign-off's timing sessions: every net on a new flop or a hold buffer. The new flops had been named with bare brackets, while the database keeps the brackets of synthesized names escaped, so the SPEF named their pins in a form that the database session could not find. The stage now escapes them, and X2 reads every net.
* In X1 the ``[frozen]`` exceptions for the new gates and the fill matched no change and failed as unused. Only the new flops change the clock tree, and the fill came back unchanged.
* The views' read-back had read sign-off's resolved SDC, which is in ns, in a session whose time unit was ps, so its slack column for 1.0 (``runs/views_readback.rst``) is wrong and was for information only. It now sets the unit before reading.
