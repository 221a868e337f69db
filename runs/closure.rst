Closure
=======

``aou_slice`` was first routed in B1, closed its last class in B3 and passes its whole sign-off run from B4 on. The database of B5 was judged again in B6 with the slice bench. The top ``aou`` was first routed in T6, with the slices as clock-tree views, first judged whole by ``signoff run`` in T9 and signed off in T12 on the B5 slice. The table follows each class of figure from the first routed pass of each level to its last signed-off pass, with the change that closed it. The last column gives the release build M3, one ``make signoff`` of commit d0ac70a from an empty build folder (``runs/clean_rebuild.rst``). Port skew at the port registers, which opened in the clean rebuild M2, has a row of its own.

Figures by class
----------------

Setup is the worst slack at SS over the four modes, and hold the worst at SS and FF over every mode. Slice figures and top figures from T10 on are ``signoff run``'s own. Top timing up to T9 is the flow's final report on extracted parasitics with the slices as views. Clock figures across both levels come from ``scripts/clock_latency.tcl`` and flat figures from ``scripts/flat_timing.tcl``, both on sign-off's netlists and SS and FF parasitics, except T6's clock figures, which the flow measured on the slices' clock-tree views. Every figure that involves a memory rests on typical-only memory views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - First routed pass
     - Runs where it moved
     - Last signed-off pass
     - Release build M3
     - Fix that closed it
     - Closed in
   * - Setup, SS
     - ``aou_slice``
     - B1 +7.1 ps
     - B2 +10.0 ps, B3 +0.95 ps, B4 +3.19 ps
     - B6 +3.19 ps
     - M3 +4.34 ps (``match[14]`` to ``woken_tag[0]``)
     - None needed. The four port registers gated by the run state missed by up to 12.7 ps on early leaves (trial C4), so their inputs are registered before the gate (``run_q``) from B3 on.
     - met from B1
   * - Setup, SS
     - ``aou``
     - T6 -116.6 ps (flow, slices' clock-tree views)
     - T7 +25.6 ps, T9 +14.5 ps (flow), T10 and T11 +2.05 ps
     - T12 +13.97 ps
     - M3 +17.99 ps (``rx_valid`` to ``u_receive.head_desc[54]``)
     - Balanced ``scan_en`` tree in the slice (``flow/lib/scan_enable.tcl``). In T6 the slice view asked for 616 ps of setup at ``scan_en`` because of its buffer chain.
     - T7
   * - Hold, SS and FF
     - ``aou_slice``
     - B1 -14.6 ps (FF, 52 endpoints)
     - B2 -21.2 ps (FF, 52 endpoints), B3 +2.4 ps, B4 +2.45 ps
     - B6 +2.45 ps (FF)
     - M3 +2.59 ps (FF, ``cmp_bucket[10]``)
     - Input port registers on clock leaves of their own about 37 ps before the mean (``flow/lib/clock_taps.tcl``), swapped to ``SDFHx4``
     - B3
   * - Hold, SS and FF
     - ``aou``
     - T6 +0.2 ps (flow, SS)
     - T7 +9.2 ps, T9 +6.1 ps (flow), T10 and T11 +1.33 ps (FF, shift)
     - T12 +7.59 ps (FF)
     - M3 +6.26 ps (FF, every mode, into a scan input of ``u_merge``)
     - None needed
     - met from T6
   * - Slew and capacitance misses
     - ``aou_slice``
     - B1 not recorded
     - B2 and B3 0
     - B6 0 (worst slew 210.6 ps against 320 ps, worst load 9.5 fF against 23.04 fF, SS)
     - M3 0 (worst slew 211.7 ps against 320 ps, worst load 9.3 fF against 23.04 fF, SS)
     - Slews repaired again after global-route timing repair, which then runs without gate cloning (``flow/lib/global_route.tcl``). Cloning had loaded a ``scan_en`` net to 467 ps.
     - B2, the first pass with the result recorded
   * - Slew and capacitance misses
     - ``aou``
     - T9 ``electrical`` failed at the top's ``scan_out[24]`` to ``[29]``, each driven by a chain's last flop (count and figure not recorded)
     - T10 0
     - T12 0 (worst slew 303.5 ps at ``input52/A`` against 320 ps, worst load 6.8 fF, SS)
     - M3 0 (worst slew 290.3 ps at ``input56/A`` against 320 ps, worst load 6.6 fF, SS)
     - A BUFx2 in front of each top ``scan_out`` port (``flow/aou/clock.tcl``)
     - T10
   * - DRC beyond the kit's stock markers
     - ``aou_slice``
     - B1 0
     - none (0 in B2 to B5)
     - B6 0 (15,926 stock markers in 12 rules, not judged)
     - M3 0
     - None needed. An earlier ECO that rerouted after a full global route had left 514,000 router violations, and the ECO stage follows the incremental recipe since.
     - clean from B1
   * - DRC beyond the kit's stock markers
     - ``aou``
     - T6 0 router violations (no sign-off DRC)
     - T9 and T10 0
     - T12 0 (87,680 stock markers in 19 rules, not judged)
     - M3 0
     - None needed
     - clean from T6
   * - Static IR drop (limit 1% slice, 2% top)
     - ``aou_slice``
     - B1 not recorded
     - B2 0.41%, B3 and B4 0.43%
     - B6 0.43% (VSS, 3.0 mV), VDD 0.41%
     - M3 VDD 0.41%, VSS 0.43% (3.0 mV)
     - None needed
     - met from B2
   * - Static IR drop (limit 1% slice, 2% top)
     - ``aou``
     - T6 not run. T9 VDD 4.33%, VSS 4.56%
     - T10 and T11 VDD 1.98%, VSS 2.34% (16.4 mV at ``u_slice_3``)
     - T12 VDD 1.82% (12.8 mV at ``u_tag_map``), VSS 1.57%
     - M3 VDD 1.82% (12.8 mV at ``u_tag_map``), VSS 1.57%
     - In T10, M8 at 10.8 um and M9 at 5.4 um pitch, and every strap under a bump pad fed at five points 3 um apart (230 VDD and 240 VSS feed points, ``scripts/bump_sources.tcl``). In T12, M7 at 4.32 um over the slices, with a VDD and a VSS strap on either side of each slice's middle.
     - T12
   * - Clock latency and skew of the slice's own tree
     - ``aou_slice``
     - B1 178 and 14.8 ps
     - B2 191 and 17.5 ps, B3 192 and 51.2 ps (port leaves 35 ps early)
     - B6 192.6 and 51.4 ps
     - M3 192.6 and 51.3 ps
     - None needed. The port leaves stand early on purpose (hold row above).
     - within the shared 100 ps from B1
   * - Clock insertion and skew across both levels (limits 600 ps and 100 ps)
     - ``aou``
     - T6 445 and 102.0 ps at SS, 250 and 58 ps at FF (flow, slices' clock-tree views)
     - T10 and T11 393.3 and 131.1 ps at SS, 228.0 and 77.9 ps at FF
     - T12 357.2 and 67.0 ps at SS, 223.5 and 54.5 ps at FF
     - M3 362.7 and 74.0 ps at SS, 218.1 and 46.4 ps at FF
     - Each slice clock pin aimed 171 ps before the top's mean flop arrival, with delay buffers on the register branch or the slice pins, and memory clock pins delayed while more than 8 ps early (``flow/aou/clock.tcl``)
     - T12
   * - Port skew at the port registers (limit 45.45 ps)
     - ``aou``
     - T9 to T12 within the limit (T12 38.9 ps at ``host_desc``)
     - M1 21.1 ps, M2 47.9 ps at ``host_desc[61]`` (51 registers over)
     - T12 38.9 ps
     - M3 25.7 ps at ``host_desc[61]``
     - Every leaf that clocks a port register more than 15 ps after the mean flop arrival is hung on the branch net that brings it nearest the mean (``flow/aou/clock.tcl``, commit d0ac70a)
     - M3
   * - Flat timing, both levels
     - ``aou`` with ``aou_slice``
     - T6 and T9 not run
     - T10 (B4 slice) setup -45.8 ps at the top's inputs (283 endpoints), hold +5.6 ps top to slice at FF. T11 setup -45.8 ps, hold +4.6 ps (top). T11 with the new port reference, setup +2.1 ps and hold -5.5 ps top to slice in shift at FF.
     - T12 setup +3.1 ps (slice), top +14.0 ps, hold +7.6 ps (top), +8.2 ps top to slice in shift
     - M3 setup +4.2 ps (slice), top +18.0 ps, hold +6.3 ps (top, shift, FF), +11.7 ps top to slice in shift
     - Top port delays counted from the top register nearest the mean of the top's own registers (``scripts/flat_timing.tcl``) for setup. Slices clocked earlier against the top's flops (clock row above) for hold in shift.
     - T12

The flat figures of T10 are those that the pending list recorded with that run, and the top class's flat hold of T10 is not recorded. B1's electrical result and IR drop, T6's slew and capacitance, and the kind and count of T9's electrical misses are not recorded either. The drop inside a slice under the top (1.33% at ``u_slice_3`` in T12 plus the slice's own 0.43%) is reasoned from two runs and was never simulated as one grid. The table was compiled from the run records, the sign-off reports of B6, T12 and M3, and the project's checks on M3.

Worst paths
-----------

The paths below come from the sign-off reports of the release build M3 (``build/signoff/aou_slice`` and ``build/signoff/aou``, written by the ``--record`` runs on that build) and from the flat-timing reports in ``build/checks/flat_timing``, which ``scripts/flat_timing.tcl`` wrote on the sign-off netlists and parasitics of M3. For each level the five worst setup paths at SS and the five worst hold paths at FF are taken over the four modes, and a path that repeats in several modes is listed once with its modes. Each block holds these lines copied from the report: the column header, the launch clock arrival, any input external delay, the three largest delays of the data path, the data arrival time, the capture clock arrival, the uncertainty, the reconvergence credit, the setup or hold time and the slack. For a path from an input port, the launch clock line is the reference register, from whose mean arrival the port delays count.

The rest of this section is generated by ``python3 scripts/worst_paths.py build/signoff/aou_slice build/signoff/aou build/checks/flat_timing``.

``aou_slice``, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/aou_slice/timing/MODE/SS/setup.rpt``, slack in ps from the report's ns.

#. ``u_wait_buffer.match[14]$_DFF_P_`` to ``woken_tag[0]$_DFF_P_``, +4.3 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0189    0.0003    0.2190 ^ u_wait_buffer.match[14]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
           3    4.4663    0.0577    0.1055    0.3245 ^ u_wait_buffer.match[14]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
          13   20.3910    0.1001    0.0884    0.4948 v place2772/Y (BUFx2_ASAP7_75t_L)
           1    6.8818    0.0877    0.0942    0.7166 v _19322_/Y (OR4x1_ASAP7_75t_R)
                                              1.0234   data arrival time
                          0.0161    0.0003    1.0857 ^ woken_tag[0]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                                   -0.0270    1.0587   clock uncertainty
                                    0.0071    1.0658   clock reconvergence pessimism
                                   -0.0380    1.0278   library setup time
                                              0.0043   slack (MET)

#. ``cmp_bucket[4]`` to ``cmp_bucket_q[4]$_DFF_P_``, +8.6 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0185    0.0005    0.2066 ^ u_wait_buffer.entry_bucket[2][113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.7590    0.9656 v input external delay
           1    0.7731    0.0153    0.0017    0.9673 v cmp_bucket[4] (in)
           1    0.9923    0.0126    0.0313    0.9985 v input13/Y (BUFx2_ASAP7_75t_R)
                          0.0126    0.0002    0.9987 v cmp_bucket_q[4]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                              0.9987   data arrival time
                          0.0146    0.0002    1.0599 ^ cmp_bucket_q[4]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                   -0.0270    1.0329   clock uncertainty
                                    0.0000    1.0329   clock reconvergence pessimism
                                   -0.0256    1.0073   library setup time
                                              0.0086   slack (MET)

#. ``cmp_bucket[1]`` to ``cmp_bucket_q[1]$_DFF_P_``, +8.7 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0185    0.0005    0.2066 ^ u_wait_buffer.entry_bucket[2][113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.7590    0.9656 v input external delay
           1    0.6312    0.0150    0.0013    0.9669 v cmp_bucket[1] (in)
           1    0.9695    0.0124    0.0311    0.9980 v input10/Y (BUFx2_ASAP7_75t_R)
                          0.0124    0.0001    0.9981 v cmp_bucket_q[1]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                              0.9981   data arrival time
                          0.0140    0.0002    1.0597 ^ cmp_bucket_q[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                   -0.0270    1.0327   clock uncertainty
                                    0.0000    1.0327   clock reconvergence pessimism
                                   -0.0258    1.0069   library setup time
                                              0.0087   slack (MET)

#. ``disp_tag[2]`` to ``disp_tag_q[2]$_DFF_P_``, +8.9 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0185    0.0005    0.2066 ^ u_wait_buffer.entry_bucket[2][113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.7590    0.9656 v input external delay
           1    0.7869    0.0153    0.0017    0.9673 v disp_tag[2] (in)
           1    0.9538    0.0124    0.0312    0.9984 v input34/Y (BUFx2_ASAP7_75t_R)
                          0.0124    0.0001    0.9986 v disp_tag_q[2]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                              0.9986   data arrival time
                          0.0146    0.0002    1.0601 ^ disp_tag_q[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                   -0.0270    1.0331   clock uncertainty
                                    0.0000    1.0331   clock reconvergence pessimism
                                   -0.0256    1.0075   library setup time
                                              0.0089   slack (MET)

#. ``cmp_bucket[8]`` to ``cmp_bucket_q[8]$_DFF_P_``, +9.1 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0185    0.0005    0.2066 ^ u_wait_buffer.entry_bucket[2][113]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.7590    0.9656 v input external delay
           1    0.5831    0.0149    0.0012    0.9668 v cmp_bucket[8] (in)
           1    0.7605    0.0096    0.0233    0.9901 v input17/Y (BUFx2_ASAP7_75t_L)
                          0.0096    0.0001    0.9902 v cmp_bucket_q[8]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                                              0.9902   data arrival time
                          0.0146    0.0002    1.0599 ^ cmp_bucket_q[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
                                   -0.0270    1.0329   clock uncertainty
                                    0.0000    1.0329   clock reconvergence pessimism
                                   -0.0336    0.9993   library setup time
                                              0.0091   slack (MET)

``aou_slice``, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/aou_slice/timing/MODE/FF/hold.rpt``, slack in ps from the report's ns.

#. ``cmp_bucket[10]`` to ``cmp_bucket_q[10]$_DFF_P_``, +2.6 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0099    0.0004    0.1040 ^ u_wait_buffer.valid[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0000    0.1040 v input external delay
           1    1.0069    0.0070    0.0009    0.1049 v cmp_bucket[10] (in)
           1    0.6065    0.0042    0.0095    0.1144 v input8/Y (BUFx3_ASAP7_75t_L)
                          0.0042    0.0000    0.1144 v cmp_bucket_q[10]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                                              0.1144   data arrival time
                          0.0093    0.0004    0.1015 ^ cmp_bucket_q[10]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
                                    0.0100    0.1115   clock uncertainty
                                    0.0000    0.1115   clock reconvergence pessimism
                                    0.0003    0.1118   library hold time
                                              0.0026   slack (MET)

#. ``cmp_bucket[8]`` to ``cmp_bucket_q[8]$_DFF_P_``, +3.3 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0099    0.0004    0.1040 ^ u_wait_buffer.valid[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0000    0.1040 v input external delay
           1    0.5342    0.0065    0.0005    0.1044 v cmp_bucket[8] (in)
           1    0.7863    0.0049    0.0103    0.1147 v input17/Y (BUFx2_ASAP7_75t_L)
                          0.0049    0.0001    0.1148 v cmp_bucket_q[8]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                                              0.1148   data arrival time
                          0.0093    0.0003    0.1014 ^ cmp_bucket_q[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
                                    0.0100    0.1114   clock uncertainty
                                    0.0000    0.1114   clock reconvergence pessimism
                                    0.0001    0.1115   library hold time
                                              0.0033   slack (MET)

#. ``cmp_bucket[7]`` to ``cmp_bucket_q[7]$_DFF_P_``, +4.1 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0099    0.0004    0.1040 ^ u_wait_buffer.valid[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0000    0.1040 v input external delay
           1    1.0211    0.0070    0.0009    0.1049 v cmp_bucket[7] (in)
           1    0.6763    0.0047    0.0103    0.1152 v input16/Y (BUFx2_ASAP7_75t_L)
                          0.0047    0.0001    0.1152 v cmp_bucket_q[7]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                              0.1152   data arrival time
                          0.0093    0.0004    0.1015 ^ cmp_bucket_q[7]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                    0.0100    0.1115   clock uncertainty
                                    0.0000    0.1115   clock reconvergence pessimism
                                   -0.0004    0.1111   library hold time
                                              0.0041   slack (MET)

#. ``cmp_bucket[9]`` to ``cmp_bucket_q[9]$_DFF_P_``, +4.3 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0099    0.0004    0.1040 ^ u_wait_buffer.valid[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0000    0.1040 v input external delay
           1    0.8807    0.0069    0.0008    0.1048 v cmp_bucket[9] (in)
           1    0.8918    0.0051    0.0105    0.1153 v input18/Y (BUFx2_ASAP7_75t_L)
                          0.0051    0.0001    0.1154 v cmp_bucket_q[9]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                              0.1154   data arrival time
                          0.0093    0.0004    0.1015 ^ cmp_bucket_q[9]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                    0.0100    0.1115   clock uncertainty
                                    0.0000    0.1115   clock reconvergence pessimism
                                   -0.0004    0.1111   library hold time
                                              0.0043   slack (MET)

#. ``cmp_bucket[2]`` to ``cmp_bucket_q[2]$_DFF_P_``, +4.4 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0099    0.0004    0.1040 ^ u_wait_buffer.valid[7]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0000    0.1040 v input external delay
           1    0.5871    0.0065    0.0005    0.1045 v cmp_bucket[2] (in)
           1    1.0357    0.0055    0.0106    0.1151 v input11/Y (BUFx2_ASAP7_75t_L)
                          0.0055    0.0001    0.1152 v cmp_bucket_q[2]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                              0.1152   data arrival time
                          0.0088    0.0004    0.1013 ^ cmp_bucket_q[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                    0.0100    0.1113   clock uncertainty
                                    0.0000    0.1113   clock reconvergence pessimism
                                   -0.0005    0.1108   library hold time
                                              0.0044   slack (MET)

``aou``, setup at SS
~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/aou/timing/MODE/SS/setup.rpt``, slack in ps from the report's ns.

#. ``rx_valid`` to ``u_receive.head_desc[54]$_DFFE_PP_``, +18.0 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0190    0.0003    0.3155 ^ u_tag_alloc.free_vector[182]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.3600    0.6755 v input external delay
           2    1.8361    0.0206    0.0590    0.7778 v input176/Y (BUFx2_ASAP7_75t_R)
          34   20.5774    0.0858    0.0648    0.9847 v place2031/Y (BUFx3_ASAP7_75t_R)
           1    4.4446    0.0422    0.1026    1.0873 v _19776_/Y (OA211x2_ASAP7_75t_R)
                                              1.1161   data arrival time
                          0.0166    0.0001    1.1888 ^ u_receive.head_desc[54]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                   -0.0270    1.1618   clock uncertainty
                                    0.0000    1.1618   clock reconvergence pessimism
                                   -0.0277    1.1341   library setup time
                                              0.0180   slack (MET)

#. ``rx_valid`` to ``u_receive.head_desc[75]$_DFFE_PP_``, +19.6 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0190    0.0003    0.3155 ^ u_tag_alloc.free_vector[182]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.3600    0.6755 v input external delay
           2    1.8361    0.0206    0.0590    0.7778 v input176/Y (BUFx2_ASAP7_75t_R)
          37   21.3559    0.0638    0.0653    0.9852 v place2034/Y (BUFx5_ASAP7_75t_R)
           1    1.5444    0.0255    0.0970    1.0821 v _19705_/Y (OA211x2_ASAP7_75t_R)
                                              1.1033   data arrival time
                          0.0161    0.0004    1.1760 ^ u_receive.head_desc[75]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                   -0.0270    1.1490   clock uncertainty
                                    0.0000    1.1490   clock reconvergence pessimism
                                   -0.0261    1.1229   library setup time
                                              0.0196   slack (MET)

#. ``host_ready`` to ``u_host_out.host_desc[35]$_DFF_P_``, +20.5 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0190    0.0003    0.3155 ^ u_tag_alloc.free_vector[182]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.4500    0.7655 v input external delay
          64   48.2389    0.0728    0.0930    0.9099 v u_host_out.u_output_select/place2823/Y (BUFx8_ASAP7_75t_L)
          37   41.3950    0.1298    0.0831    0.9930 ^ u_host_out.u_output_select/_168_/Y (INVx6_ASAP7_75t_L)
          11    8.9656    0.0453    0.0967    1.0897 ^ u_host_out.u_output_select/place2750/Y (BUFx3_ASAP7_75t_L)
                                              1.1199   data arrival time
                          0.0178    0.0003    1.1909 ^ u_host_out.host_desc[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   -0.0270    1.1639   clock uncertainty
                                    0.0000    1.1639   clock reconvergence pessimism
                                   -0.0235    1.1405   library setup time
                                              0.0205   slack (MET)

#. ``rx_valid`` to ``u_receive.head_desc[97]$_DFFE_PP_``, +20.6 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0190    0.0003    0.3155 ^ u_tag_alloc.free_vector[182]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.3600    0.6755 v input external delay
           2    1.8361    0.0206    0.0590    0.7778 v input176/Y (BUFx2_ASAP7_75t_R)
          37   21.3559    0.0638    0.0653    0.9852 v place2034/Y (BUFx5_ASAP7_75t_R)
           1    1.1649    0.0240    0.0957    1.0809 v _19629_/Y (OA211x2_ASAP7_75t_R)
                                              1.1019   data arrival time
                          0.0161    0.0002    1.1758 ^ u_receive.head_desc[97]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                   -0.0270    1.1488   clock uncertainty
                                    0.0000    1.1488   clock reconvergence pessimism
                                   -0.0263    1.1225   library setup time
                                              0.0206   slack (MET)

#. ``host_ready`` to ``u_host_out.host_desc[29]$_DFF_P_``, +21.5 ps (in func, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0190    0.0003    0.3155 ^ u_tag_alloc.free_vector[182]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.4500    0.7655 v input external delay
          64   48.2389    0.0728    0.0930    0.9099 v u_host_out.u_output_select/place2823/Y (BUFx8_ASAP7_75t_L)
          37   41.3950    0.1298    0.0831    0.9930 ^ u_host_out.u_output_select/_168_/Y (INVx6_ASAP7_75t_L)
          11    8.9656    0.0453    0.0967    1.0897 ^ u_host_out.u_output_select/place2750/Y (BUFx3_ASAP7_75t_L)
                                              1.1191   data arrival time
                          0.0178    0.0003    1.1909 ^ u_host_out.host_desc[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   -0.0270    1.1639   clock uncertainty
                                    0.0000    1.1639   clock reconvergence pessimism
                                   -0.0233    1.1406   library setup time
                                              0.0215   slack (MET)

``aou``, hold at FF
~~~~~~~~~~~~~~~~~~~

From ``build/signoff/aou/timing/MODE/FF/hold.rpt``, slack in ps from the report's ns.

#. ``u_core_regs.underflow_sticky$_SDFF_PP0_`` to ``u_merge.iss_fast_credit[3]$_SDFF_PP0_``, +6.3 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0101    0.0008    0.1535 ^ u_core_regs.underflow_sticky$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
           2    4.8649    0.0332    0.0379    0.1914 v u_core_regs.underflow_sticky$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                          0.0342    0.0030    0.1944 v u_merge.iss_fast_credit[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                              0.1944   data arrival time
                          0.0102    0.0008    0.1812 ^ u_merge.iss_fast_credit[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0100    0.1912   clock uncertainty
                                   -0.0076    0.1836   clock reconvergence pessimism
                                    0.0045    0.1882   library hold time
                                              0.0063   slack (MET)

#. ``u_receive.head_desc[75]$_DFFE_PP_`` to ``u_desc_ram_1.u_macro``, +6.7 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0093    0.0004    0.1550 ^ u_receive.head_desc[75]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
           3    2.4747    0.0210    0.0338    0.1888 ^ u_receive.head_desc[75]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
           1    1.0940    0.0069    0.0161    0.2049 ^ hold2975/Y (BUFx2_ASAP7_75t_R)
           2   15.7889    0.0238    0.0176    0.2285 v place2302/Y (BUFx5_ASAP7_75t_R)
                                              0.2431   data arrival time
                          0.0191    0.0028    0.1885 ^ u_desc_ram_1.u_macro/clk (fakeram_256x128)
                                    0.0100    0.1985   clock uncertainty
                                   -0.0121    0.1864   clock reconvergence pessimism
                                    0.0500    0.2364   library hold time
                                              0.0067   slack (MET)

#. ``scan_in[29]`` to ``u_host_out.host_desc[113]$_DFF_P_``, +7.6 ps (in shift)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0101    0.0005    0.1595 ^ u_tag_alloc.free_vector[76]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0000    0.1595 v input external delay
           1    9.2092    0.0202    0.0128    0.1724 v scan_in[29] (in)
           1   15.9503    0.0074    0.0211    0.1934 v wire2845/Y (BUFx16f_ASAP7_75t_R)
                          0.0780    0.0234    0.2169 v u_host_out.host_desc[113]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                              0.2169   data arrival time
                          0.0120    0.0006    0.1990 ^ u_host_out.host_desc[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                    0.0100    0.2090   clock uncertainty
                                    0.0000    0.2090   clock reconvergence pessimism
                                    0.0002    0.2092   library hold time
                                              0.0076   slack (MET)

#. ``u_receive.head_desc[80]$_DFFE_PP_`` to ``u_desc_ram_1.u_macro``, +7.9 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0091    0.0005    0.1573 ^ u_receive.head_desc[80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
           3    2.5160    0.0205    0.0323    0.1897 v u_receive.head_desc[80]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
           2   16.9023    0.0271    0.0163    0.2257 ^ place2307/Y (BUFx5_ASAP7_75t_R)
                          0.0493    0.0185    0.2443 ^ u_desc_ram_1.u_macro/wd_in[80] (fakeram_256x128)
                                              0.2443   data arrival time
                          0.0191    0.0028    0.1885 ^ u_desc_ram_1.u_macro/clk (fakeram_256x128)
                                    0.0100    0.1985   clock uncertainty
                                   -0.0121    0.1864   clock reconvergence pessimism
                                    0.0500    0.2364   library hold time
                                              0.0079   slack (MET)

#. ``u_receive.head_desc[123]$_DFFE_PP_`` to ``u_desc_ram_1.u_macro``, +8.0 ps (in func, shift, capture and bist)

   .. code-block:: text

      Fanout       Cap      Slew     Delay      Time   Description
                          0.0104    0.0006    0.1612 ^ u_receive.head_desc[123]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
           3    2.7442    0.0224    0.0348    0.1960 ^ u_receive.head_desc[123]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
           2   18.6232    0.0254    0.0176    0.2217 v place2350/Y (BUFx5_ASAP7_75t_R)
                          0.0583    0.0226    0.2443 v u_desc_ram_1.u_macro/wd_in[123] (fakeram_256x128)
                                              0.2443   data arrival time
                          0.0191    0.0028    0.1885 ^ u_desc_ram_1.u_macro/clk (fakeram_256x128)
                                    0.0100    0.1985   clock uncertainty
                                   -0.0121    0.1864   clock reconvergence pessimism
                                    0.0500    0.2364   library hold time
                                              0.0080   slack (MET)

Flat run, setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/checks/flat_timing/slow_MODE.rpt``.
The reports print no full setup path of class slice, which is given only in the summary below.

#. ``rx_valid`` to ``u_receive.head_desc[54]$_DFFE_PP_``, +17.99 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       315.53  315.53   clock network delay (propagated)
       360.00  675.53 v input external delay
        59.00  777.77 v input176/Y (BUFx2_ASAP7_75t_R)
        64.84  984.71 v place2031/Y (BUFx3_ASAP7_75t_R)
       102.57 1087.29 v _19776_/Y (OA211x2_ASAP7_75t_R)
              1116.12   data arrival time
       279.79 1188.79   clock network delay (propagated)
       -27.00 1161.79   clock uncertainty
         0.00 1161.79   clock reconvergence pessimism
       -27.69 1134.10   library setup time
                17.99   slack (MET)

#. ``rx_valid`` to ``u_receive.head_desc[75]$_DFFE_PP_``, +19.56 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       315.53  315.53   clock network delay (propagated)
       360.00  675.53 v input external delay
        59.00  777.77 v input176/Y (BUFx2_ASAP7_75t_R)
        65.31  985.18 v place2034/Y (BUFx5_ASAP7_75t_R)
        96.96 1082.14 v _19705_/Y (OA211x2_ASAP7_75t_R)
              1103.32   data arrival time
       266.99 1175.99   clock network delay (propagated)
       -27.00 1148.99   clock uncertainty
         0.00 1148.99   clock reconvergence pessimism
       -26.12 1122.87   library setup time
                19.56   slack (MET)

#. ``host_ready`` to ``u_host_out.host_desc[35]$_DFF_P_``, +20.52 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       315.53  315.53   clock network delay (propagated)
       450.00  765.53 v input external delay
        93.04  909.88 v u_host_out.u_output_select/place2823/Y (BUFx8_ASAP7_75t_L)
        83.11  992.99 ^ u_host_out.u_output_select/_168_/Y (INVx6_ASAP7_75t_L)
        96.72 1089.71 ^ u_host_out.u_output_select/place2750/Y (BUFx3_ASAP7_75t_L)
              1119.95   data arrival time
       281.95 1190.95   clock network delay (propagated)
       -27.00 1163.95   clock uncertainty
         0.00 1163.95   clock reconvergence pessimism
       -23.48 1140.47   library setup time
                20.52   slack (MET)

#. ``rx_valid`` to ``u_receive.head_desc[97]$_DFFE_PP_``, +20.64 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       315.53  315.53   clock network delay (propagated)
       360.00  675.53 v input external delay
        59.00  777.77 v input176/Y (BUFx2_ASAP7_75t_R)
        65.31  985.18 v place2034/Y (BUFx5_ASAP7_75t_R)
        95.74 1080.92 v _19629_/Y (OA211x2_ASAP7_75t_R)
              1101.89   data arrival time
       266.83 1175.83   clock network delay (propagated)
       -27.00 1148.83   clock uncertainty
         0.00 1148.83   clock reconvergence pessimism
       -26.31 1122.53   library setup time
                20.64   slack (MET)

#. ``host_ready`` to ``u_host_out.host_desc[29]$_DFF_P_``, +21.52 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       315.53  315.53   clock network delay (propagated)
       450.00  765.53 v input external delay
        93.04  909.88 v u_host_out.u_output_select/place2823/Y (BUFx8_ASAP7_75t_L)
        83.11  992.99 ^ u_host_out.u_output_select/_168_/Y (INVx6_ASAP7_75t_L)
        96.72 1089.71 ^ u_host_out.u_output_select/place2750/Y (BUFx3_ASAP7_75t_L)
              1119.11   data arrival time
       281.95 1190.95   clock network delay (propagated)
       -27.00 1163.95   clock uncertainty
         0.00 1163.95   clock reconvergence pessimism
       -23.32 1140.63   library setup time
                21.52   slack (MET)

Flat run, hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/checks/flat_timing/fast_MODE.rpt``.
The reports print no full hold path of class slice, which is given only in the summary below.

#. ``u_core_regs.underflow_sticky$_SDFF_PP0_`` to ``u_merge.iss_fast_credit[3]$_SDFF_PP0_``, +6.26 ps (top, in func, shift, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       153.51  153.51   clock network delay (propagated)
        37.92  191.43 v u_core_regs.underflow_sticky$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         3.01  194.43 v u_merge.iss_fast_credit[3]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
               194.43   data arrival time
       181.24  181.24   clock network delay (propagated)
        10.00  191.24   clock uncertainty
        -7.60  183.65   clock reconvergence pessimism
         4.53  188.17   library hold time
                 6.26   slack (MET)

#. ``u_receive.head_desc[75]$_DFFE_PP_`` to ``u_desc_ram_1.u_macro``, +6.70 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       154.99  154.99   clock network delay (propagated)
        33.83  188.83 ^ u_receive.head_desc[75]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        16.06  204.89 ^ hold2975/Y (BUFx2_ASAP7_75t_R)
        17.58  228.48 v place2302/Y (BUFx5_ASAP7_75t_R)
               243.07   data arrival time
       188.47  188.47   clock network delay (propagated)
        10.00  198.47   clock uncertainty
       -12.10  186.37   clock reconvergence pessimism
        50.00  236.37   library hold time
                 6.70   slack (MET)

#. ``scan_in[29]`` to ``u_host_out.host_desc[113]$_DFF_P_``, +7.60 ps (top, in shift)

   .. code-block:: text

        Delay    Time   Description
       159.55  159.55   clock network delay (propagated)
         0.00  159.55 v input external delay
        12.84  172.38 v scan_in[29] (in)
        21.07  193.45 v wire2845/Y (BUFx16f_ASAP7_75t_R)
        23.40  216.85 v u_host_out.host_desc[113]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
               216.85   data arrival time
       199.04  199.04   clock network delay (propagated)
        10.00  209.04   clock uncertainty
         0.00  209.04   clock reconvergence pessimism
         0.21  209.25   library hold time
                 7.60   slack (MET)

#. ``u_receive.head_desc[80]$_DFFE_PP_`` to ``u_desc_ram_1.u_macro``, +7.92 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       157.32  157.32   clock network delay (propagated)
        32.34  189.66 v u_receive.head_desc[80]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        16.26  225.75 ^ place2307/Y (BUFx5_ASAP7_75t_R)
        18.55  244.29 ^ u_desc_ram_1.u_macro/wd_in[80] (fakeram_256x128)
               244.29   data arrival time
       188.47  188.47   clock network delay (propagated)
        10.00  198.47   clock uncertainty
       -12.10  186.37   clock reconvergence pessimism
        50.00  236.37   library hold time
                 7.92   slack (MET)

#. ``u_receive.head_desc[123]$_DFFE_PP_`` to ``u_desc_ram_1.u_macro``, +7.97 ps (top, in func, capture and bist)

   .. code-block:: text

        Delay    Time   Description
       161.17  161.17   clock network delay (propagated)
        34.84  196.01 ^ u_receive.head_desc[123]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        17.64  221.72 v place2350/Y (BUFx5_ASAP7_75t_R)
        22.62  244.34 v u_desc_ram_1.u_macro/wd_in[123] (fakeram_256x128)
               244.34   data arrival time
       188.47  188.47   clock network delay (propagated)
        10.00  198.47   clock uncertainty
       -12.10  186.37   clock reconvergence pessimism
        50.00  236.37   library hold time
                 7.97   slack (MET)

Flat run, worst slack by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Class
     - func (ps)
     - shift (ps)
     - capture (ps)
     - bist (ps)
   * - setup, slow
     - top
     - 18.0
     - 476.3
     - 18.0
     - 18.0
   * - setup, slow
     - slice
     - 4.2
     - 4095.2
     - 4.2
     - 4.2
   * - setup, slow
     - top to slice
     - 421.6
     - 642.6
     - 421.6
     - 421.6
   * - setup, slow
     - slice to top
     - 527.3
     - 4618.3
     - 527.3
     - 527.3
   * - hold, fast
     - top
     - 6.3
     - 6.3
     - 6.3
     - 6.3
   * - hold, fast
     - slice
     - 10.8
     - 13.0
     - 10.8
     - 10.8
   * - hold, fast
     - top to slice
     - 11.7
     - 11.7
     - 11.7
     - 11.7
   * - hold, fast
     - slice to top
     - 23.9
     - 23.9
     - 23.9
     - 23.9

Next steps for the slice's worst path
-------------------------------------

The slice's worst setup path runs from the wait buffer's match register to the woken-tag register in front of the issue queue, +3.19 ps at SS in B5 and B6 and +4.34 ps in M3, in ``func``, ``capture`` and ``bist``. The figures in the rest of this section were read from B6's reports, on the same path. In ``rtl/slice/aou_slice_wait_buffer.sv`` every entry forms ``oldest[entry] = match[entry] & ~|(match & older[entry])``, so each match bit reaches a term of all 48 entries, and ``wake_tag`` is a 48-way AND-OR of ``entry_tag`` under ``oldest``. Read against that RTL, the rows of ``build/signoff/aou_slice/timing/func/SS/setup.rpt`` fall into these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Rows (cell, fanout, load)
     - Delay (ps)
   * - launch clock
     - ``clkbuf_2_0_0_clk`` (12, 33.6 fF), ``clkbuf_4_3_0_clk``, two more levels, arrival at ``u_wait_buffer.match[14]``
     - 42.8, 47.2, arrival 219.0
   * - clock to output
     - ``match[14]``, ``SDFHx2_ASAP7_75t_R``
     - 105.2
   * - match bit to every entry
     - ``_18779_`` ``INVx1`` R (7, 11.1 fF), ``place2772`` ``BUFx2`` L (13, 19.6 fF)
     - 81.7, 86.9
   * - older-match reduction of one entry
     - ``_19310_`` ``AO22x1`` R, ``_19315_`` ``OR4x1`` L, ``_19322_`` ``OR4x1`` R (1, 7.1 fF), ``_19346_`` ``OR4x1`` L
     - 82.2, 45.4, 95.1, 73.7
   * - ``oldest`` to the nine tag bits
     - ``place2472`` ``BUFx6f`` R (9, 16.3 fF)
     - 45.9
   * - tag AND-OR, bit 0
     - ``_21084_`` ``OA22x2`` R, ``_21086_`` ``OA211x2`` R, ``_21094_`` ``AND4x1`` L, ``_21117_`` ``NAND3x1`` L
     - 65.8, 56.0, 36.1, 30.7
   * - capture clock
     - ``clkbuf_2_2_0_clk``, ``clkbuf_4_8_0_clk``, two more levels, arrival at ``woken_tag[0]`` (``SDFHx3_ASAP7_75t_R``)
     - 33.0, 30.2, arrival 176.5 after its edge
   * - check
     - uncertainty, reconvergence credit, library setup time
     - -27.0, +7.1, 38.1

The other woken-tag bits follow close behind (``woken_tag[8]`` +9.7 ps, ``[2]`` +16.7 ps, ``[3]`` +18.3 ps), all from ``match[14]`` except bits 4 and 5, which come from ``match[19]`` (sign-off's endpoint table ``sta.tsv`` of B6). Behind them the slice's next paths are its input port registers, from +8.8 ps (``cmp_bucket[4]``), which the 759 ps input budget and the early port leaves set. A fix must therefore cover all nine bits, and the slice's WNS will not rise above +8.8 ps unless the port budget moves as well. The RTL is frozen, and a change needs a reason from a report, a review or a failing test, which a passing path does not give, so the flow is tried first, in this order.

Useful skew at the capture register
   The capture clock reaches ``woken_tag[0]`` 42.5 ps before the launch clock reaches ``match[14]``, and only 7.1 ps of that returns as reconvergence credit, because the two branches part right after ``clkbuf_0_clk``. The launch branch is the slow one (42.8 and 47.2 ps on its second and third buffers against 33.0 and 30.2 ps). The nine ``woken_tag`` flops should get a leaf of their own hung later on the tree, with the procedure that already hangs the input port registers early (``flow/lib/clock_taps.tcl``), or on the branch below ``clkbuf_6_15__f_clk`` that clocks ``match[14]``, which also lengthens the shared clock path. In B6's sink table the ``woken_tag`` flops stand at 190.3 to 191.9 ps, against a slice mean of 192.6 ps and a spread of 157.6 to 209.1 ps, so a later leaf inside that spread leaves the slice's skew unchanged. Their hold at FF is +52.6 ps or more at ``D`` but only +15.8 ps at ``SI`` (``woken_tag[8]``, from the issue queue's read pointer), and this limits the shift unless the chain order changes or ``SI`` gets a hold buffer. The issue queue's tag inputs, which ``woken_tag`` drives, have +133.4 ps or more at SS.

Cell sizes and threshold
   Eight of the thirteen cells on the path are RVT, among them the launch flop (105.2 ps to ``QN``), the ``INVx1`` that drives seven loads with a 124.4 ps output slew, the ``OR4x1`` that takes 95.1 ps into one 7.1 fF load, and the capture flop, whose library setup time is 38.1 ps. The port registers' ``SDFHx4_ASAP7_75t_L`` shows 25.6 ps in the same report, though at a sharper data slew (12.6 ps against 39.8 ps). LVT is already in the flow's cell set, and SLVT is unused (0 of 22,311 cells, limit 35%). The ECO stage (``flow/aou_slice/eco.tcl``) repairs only a failing database and at zero margin, to keep the port registers' narrow hold window, so it leaves this path alone. A step in that stage should walk the worst paths to ``woken_tag`` and move their cells to the LVT twin and a stronger drive, the match fan-out (``INVx1``, ``BUFx2``) first and the 95.1 ps ``OR4x1`` next, and the ``woken_tag`` flops to ``SDFHx4``, which has the shorter hold time too. Instance names change with every synthesis, so the step must find the cells by path, not by name.

Placement of the search logic
   Three nets on the path are loaded well above the rest. The match bit's ``INVx1`` drives 11.1 fF over seven loads and the ``BUFx2`` after it 19.6 fF over 13, and ``_19322_`` drives 7.1 fF into one pin, where the other single loads on the path are 0.4 to 4.3 fF. Each match bit feeds a term of every entry, together with that entry's age bits (1,128 flops in all), so these wires span the whole search. A placement region for the match flops, the ``oldest`` logic and ``woken_tag`` in ``flow/aou_slice/floorplan.tcl``, or heavier timing weights on these nets in global placement, would shorten them. A region moves the whole wait buffer, so it comes after the two steps above and must be judged by a whole sign-off run.

If the RTL were reopened, two changes would widen the margin further.

Register split
   Registering ``oldest`` (48 bits) at the end of S4 in place of ``woken_tag`` (9 bits) takes the tag AND-OR and its 45.9 ps fan-out buffer out of this cycle. The issue queue can still be written at the same edge, from a mux of ``entry_tag`` under the registered ``oldest``, because the woken entry's valid bit clears at the wake edge and a load can overwrite its tag only at the following edge. The paths through the same reduction that end at the ``valid`` and ``match`` flops have +78.3 ps or more in B6. Whether the tag mux fits in front of the issue queue's tag inputs (+133.4 ps or more at their worst in B6) must be timed. The split adds 39 scan flops, and the specification's S4 row, the note on the Murphi pipeline model and the slice bench must follow it.

Smaller search
   ``WAIT_DEPTH`` stands at 48, the top of its accepted range of 16 to 48. A smaller depth shortens the reduction (the 82.2, 45.4, 95.1 and 73.7 ps rows), the tag AND-OR and the fan-out of every match bit. It also changes how many operations a slice holds before back-pressure, so the bench's rate, latency and conflict figures must be measured again.
