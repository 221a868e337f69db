include = ["signoff/aou_slice.limits.toml", "signoff/aou_slice_common.toml"]
design = "designs/aou_slice.json"

# release 1.3: the routed 1.0 slice with spare clusters added
# (flow/aou_slice/eco_spare.tcl). its logic is the 1.0 synthesis.
[files]
synth = "build/aou_slice/results/asap7/aou_slice/base/1_2_yosys.v"
odb = "build/slice_1v3/results/asap7/aou_slice/base/6_final.odb"
gds = "build/slice_1v3/results/asap7/aou_slice/base/6_final.gds"

[frozen]
start = "build/aou_slice/results/asap7/aou_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# the chain successors are the flops whose scan input now comes from a spare
# flop, as the stage chose them (spare_hops.rpt)
except = ["spare_*",
  "u_wait_buffer.entry_bucket[1][119]",
  "u_wait_buffer.entry_bucket[2][87]",
  "u_issue_queue.entry_tag[21][6]",
  "u_issue_queue.entry_tag[27][4]",
  "g_bank[1].u_update.op_lane[1]",
  "u_wait_buffer.age[1050]",
  "u_wait_buffer.age[9]",
  "u_wait_buffer.entry_tag[0][141]",
  "g_bank[0].u_update.waddr[3]",
  "u_arrival_queue.ring_bucket[26][1]",
  "u_arrival_queue.ring_tag[31][7]",
  "u_arrival_queue.ring_bucket[21][2]"]
reason = "spare clusters are added, each with a scan flop that is stitched between two flops of the nearest chain and clocked from its successor's leaf, or, where that leaf's driver is over 30 um away, from a copy of the driver beside it on the same net (spare_cNN_clk_0); the successors' scan inputs now come from the spare flops"
