Top host output stage
=====================

The first placement of the top (P8 in :doc:`first_placement`) missed the core clock by 116.5 ps, and a rerun on the same RTL with the later slice views (P9a below) by 92.3 ps. Every failing path of the worst fifteen ran from the input ``host_ready`` to the output register ``u_host_out.host_desc[*]``.

.. code-block:: text

   startpoint: host_ready (input port clocked by clk)
   endpoint:   u_host_out.host_desc[58]
   data path:  8 cells, slack -92.3 ps

``host_ready`` carries a 450 ps input delay, so 432 ps remain for the port's buffer, a fanout tree to every output bit and the logic in front of each flop. In the RTL ``host_ready`` decided which entry of the output buffer was loaded next, so it sat at the head of a mux tree of 137 bits. The host output stage was rewritten so that every register that depends on ``host_ready`` gets two next values computed from registers and the descriptor read data, one for a taken output and one for a held output, and ``host_ready`` drives only a 2:1 select in front of each flop. With the RTL change alone synthesis pulled an enable out of the select and the path reached only -78.2 ps. The select is therefore its own module, ``aou_late_select``, kept as a hierarchy level.

The new stage was proved equivalent to the old one with Yosys (``equiv_induct``, 709 of 709 cells), and the testbench passed all twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS ``clk`` (ps)
     - TNS ``clk`` (ps)
     - Failing endpoints
     - Cell area (um2)
   * - P9a
     - before
     - -92.3
     - -8,795
     - 136
     - 2,529
   * - P9b
     - after
     - +26.7
     - 0
     - 0
     - 2,557

The worst paths are now ``rx_valid`` into the receive buffer (``u_receive.head_desc``) at +26.7 ps, seven cells deep, of the same shape as the old host path. A full late-select receive stage gave +58 ps for 1,254 more cells and was not taken, because the path does not fail. The ``host_ready`` fanout tree itself (input buffer, two buffers, then the select) cannot be avoided. Clocks were ideal and only the slow corner was timed. Hold, the fast corner, the clock tree and routing were not checked in these runs.
