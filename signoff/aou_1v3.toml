include = ["signoff/aou.limits.toml", "signoff/aou_bumps.toml", "signoff/aou_common.toml"]
design = "build/eco/src/design.json"

# release 1.3: the routed 1.2 top with spare clusters added
# (flow/aou/eco_spare.tcl), over the 1.3 slice. its logic is the 1.1
# synthesis of the patched sources.
[files]
synth = "build/eco/results/asap7/aou/base/1_2_yosys.v"
odb = "build/top_1v3/results/asap7/aou/base/6_final.odb"
gds = "build/top_1v3/results/asap7/aou/base/6_final.gds"

[frozen]
start = "build/north/results/asap7/aou/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# the chain successors are the flops whose scan input now comes from a spare
# flop, as the stage chose them (spare_hops.rpt)
except = ["spare_*",
  "u_core_regs.drop_count[9]",
  "u_core_regs.outstanding_gray[8]",
  "u_tag_alloc.outstanding[6]",
  "u_tag_alloc.free_vector[254]",
  "u_tag_alloc.free_vector[424]",
  "u_completion.cmp_bucket[7]",
  "u_completion.at_host[254]",
  "u_tag_alloc.free_vector[266]",
  "u_tag_alloc.free_vector[415]",
  "u_merge.g_queue[3].u_fast_queue.entries[2][6]",
  "u_merge.g_queue[1].u_slow_queue.entries[0][7]",
  "u_host_out.t3_tag[0]",
  "u_receive.head_desc[36]",
  "u_receive.head_desc[107]",
  "u_host_out.queue_desc[0][102]",
  "u_dispatch.disp_valid[0]",
  "u_host_out.queue_desc[0][99]",
  "u_merge.t1_tag[2][0]",
  "u_merge.iss_fast_credit[0]",
  "u_merge.iss_credit[0]",
  "u_host_out.queue_desc[1][89]",
  "u_merge.g_queue[0].u_fast_queue.entries[3][6]",
  "u_merge.g_queue[0].u_fast_queue.entries[1][5]",
  "u_merge.g_queue[0].u_fast_queue.entries[3][8]",
  "u_host_out.queue_desc[2][92]",
  "u_host_out.host_desc[2]",
  "u_host_out.host_desc[127]"]
reason = "spare clusters are added, each with a scan flop that is stitched between two flops of the nearest chain of its own clock and clocked from its successor's leaf, or, where that leaf's driver is over 30 um away, from a copy of the driver beside it on the same net (spare_cNN_clk_0); the successors' scan inputs now come from the spare flops"

# the 1.3 slice, with its spare clusters, and its own sign-off run
[[macro]]
name = "aou_slice"
lef = "build/slice_1v3/abstract/aou_slice.lef"
gds = "build/slice_1v3/results/asap7/aou_slice/base/6_final.gds"
lib = { slow = "build/slice_1v3/abstract/aou_slice_slow.lib", typical = "build/slice_1v3/abstract/aou_slice_typ.lib", fast = "build/slice_1v3/abstract/aou_slice_fast.lib" }
report = "build/signoff/aou_slice_1v3/report.json"

[[fault]]
patch = "tests/faults/eco_guard_off.patch"
build = "make eco-src"
fails = "bench"

[[goal]]
figure = "bench_woken_wait_max_cycles"
max = 5074
