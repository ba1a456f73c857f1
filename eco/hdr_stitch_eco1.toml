# Sign-off configuration of ECO 1 (release 1.2), kept with its scripts; it runs from a checkout of
# commit d160ac1, where it lies at signoff/hdr_stitch_eco1.toml.
include = "signoff/hdr_stitch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hdr_stitch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hdr_stitch/eco1/6_final.odb"
gds = "build/flow/results/asap7/hdr_stitch/eco1/6_final.gds"

# ECO 1 starts from the routed database of release 1.1, which make rebuilds unchanged
[frozen]
start = "build/flow/results/asap7/hdr_stitch/base/6_final.odb"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "hold buffers only, in free sites, with every cell of the start in place"

# hold margin at FF for a flat top level, which reads hold inside a block 4 to 6 ps worse
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "cells_moved"
max = 0

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.*"]
to = ["u_core_ctrl.u_sync_*.stage1"]
reason = "request and apply toggles, the fabric reset level and the core reset echo, each through its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.*"]
to = ["u_ahb_slave.u_sync_*.stage1"]
reason = "acknowledge toggles, core busy, the core reset level and the fabric reset echo, each through its own sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, synchronised on both edges by reset_sync in their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_*", "u_ahb_slave.staging", "u_ahb_slave.table_live", "u_ahb_slave.apply_pending",
        "u_ahb_slave.adapt_en", "u_ahb_slave.bp*", "u_ahb_slave.base*", "u_ahb_slave.t_lo", "u_ahb_slave.ovl_k", "u_ahb_slave.step"]
reason = "request fields, live marks and the parameter set, held by the fabric side and taken under enables that follow the synchronised request and apply toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.response_error", "u_core_ctrl.response_data"]
reason = "the response, held by the core side until the next request and taken under the synchronised acknowledge toggle"

[[allow]]
what = "constant_output"
names = ["pix_data[18]", "pix_data[19]", "pix_data[38]", "pix_data[39]", "pix_data[58]", "pix_data[59]", "pix_data[78]", "pix_data[79]", "pix_data[98]", "pix_data[99]", "pix_data[118]", "pix_data[119]", "pix_data[138]", "pix_data[139]", "pix_data[158]", "pix_data[159]"]
reason = "the pixel fits 18 bits, so bits 18 and 19 of every lane are always 0 (specification, Pipeline and latency)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike and IDLE and BUSY alike, so only htrans[1] is decoded"

# hand-off views, built by make eco1-views from the ECO database
[[rebuilt]]
committed = "views/hdr_stitch.lef"
built = "build/views/eco1/hdr_stitch.lef"

[[rebuilt]]
committed = "views/hdr_stitch_ss.lib"
built = "build/views/eco1/hdr_stitch_ss.lib"

[[rebuilt]]
committed = "views/hdr_stitch_ff.lib"
built = "build/views/eco1/hdr_stitch_ff.lib"
