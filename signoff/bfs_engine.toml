include = "signoff/bfs_engine.limits.toml"
design = "designs/bfs_engine.json"

[files]
synth = "build/bfs_engine/1_synth.v"
odb = "build/bfs_engine/final.odb"
gds = "build/bfs_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfs_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bfs_part"
lef = "build/bfs_part/bfs_part.lef"
gds = "build/bfs_part/final.gds"
lib = { slow = "build/bfs_part/bfs_part_slow.lib", typical = "build/bfs_part/bfs_part_typical.lib", fast = "build/bfs_part/bfs_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL's scan outputs are tied low"

# Ports that the specification gives no budget: scan at 45% of the period on each side, and the
# clocks, resets and test controls with the same driver as the interfaces
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["ef_vtx_id[15]", "ef_vtx_id[16]", "ef_vtx_id[36]", "ef_vtx_id[37]", "ef_vtx_id[57]", "ef_vtx_id[58]", "ef_vtx_id[78]", "ef_vtx_id[79]", "ef_vtx_id[99]", "ef_vtx_id[100]", "ef_vtx_id[120]", "ef_vtx_id[121]", "ef_vtx_id[141]", "ef_vtx_id[142]", "ef_vtx_id[162]", "ef_vtx_id[163]", "ef_cancel_id[15]", "ef_cancel_id[16]", "ef_cancel_id[36]", "ef_cancel_id[37]", "ef_cancel_id[57]", "ef_cancel_id[58]", "ef_cancel_id[78]", "ef_cancel_id[79]", "ef_cancel_id[99]", "ef_cancel_id[100]", "ef_cancel_id[120]", "ef_cancel_id[121]", "ef_cancel_id[141]", "ef_cancel_id[142]", "ef_cancel_id[162]", "ef_cancel_id[163]"]
reason = "bits 15 and 16 of a lane's vertex and cancel IDs name the partition that owns the lane, which the spine adds as a constant"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite marks an active transfer by HTRANS[1] alone, and the slave treats sequential and non-sequential transfers alike"

[[allow]]
what = "unread_input"
names = ["noc_req_i_vertex[0]", "noc_req_i_vertex[1]", "noc_req_i_vertex[2]", "noc_req_i_vertex[3]", "noc_req_i_vertex[4]", "noc_req_i_vertex[5]"]
reason = "a remote lookup is answered with the whole 64-bit frontier word, so the bit offset inside the word is not needed"

[[allow]]
what = "unread_input"
names = ["noc_req_i_vertex[17]", "noc_req_i_vertex[18]", "noc_req_i_vertex[19]", "noc_req_i_vertex[20]"]
reason = "the engine field of another engine's lookup is not checked, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["noc_rsp_i_tag[7]"]
reason = "a response finds its slot by the lane and slot fields of its tag, and the level parity in bit 7 matters only to the engine that answers"

# RESETS AND CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request"]
reason = "request of a register access, from fclk into the clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.acknowledge", "part_rst_n"]
reason = "acknowledge and the clk domain's alive flag into the fclk synchronizers. Synthesis merges the alive flag with the partitions' reset register, which has the same next state"

[[crossing]]
scheme = "static"
from = ["u_part_sw.ef_vtx_id[6]", "u_part_sw.ef_vtx_id[21]", "u_part_nw.ef_vtx_id[6]", "u_part_nw.ef_vtx_id[21]",
        "u_part_se.ef_vtx_id[6]", "u_part_se.ef_vtx_id[21]", "u_part_ne.ef_vtx_id[6]", "u_part_ne.ef_vtx_id[21]",
        "u_part_sw.ef_cancel_id[6]", "u_part_sw.ef_cancel_id[21]", "u_part_nw.ef_cancel_id[6]", "u_part_nw.ef_cancel_id[21]",
        "u_part_se.ef_cancel_id[6]", "u_part_se.ef_cancel_id[21]", "u_part_ne.ef_cancel_id[6]", "u_part_ne.ef_cancel_id[21]",
        "u_part_sw.pw_vertex[6]", "u_part_sw.pw_vertex[21]", "u_part_nw.pw_vertex[6]", "u_part_nw.pw_vertex[21]",
        "u_part_se.pw_vertex[6]", "u_part_se.pw_vertex[21]", "u_part_ne.pw_vertex[6]", "u_part_ne.pw_vertex[21]"]
reason = "the bank bit of each lane's vertex offsets is a constant of the partition (lane 0 drives it low, lane 1 high), so its timing view gives the pin no arc"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.acc_index", "u_reg_cdc.acc_write", "u_reg_cdc.acc_wdata"]
reason = "address, write flag and data held on fclk from before the request until the acknowledge, read on clk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.done_error", "u_reg_cdc.done_rdata"]
reason = "response held on clk from the access until the next request, read on fclk only behind the synchronized acknowledge"

# BUMPS
# Feed points on the M9 straps under the bumps, written by flow/bfs_engine/bumps.tcl (make bumps-engine).
# Each rail has 16 um bumps on a 50 um pitch, in rows over the SRAM columns and the spine.
[power]
# VDD: 42 bumps, 240 points
sources.VDD = [
  ["M9", 9.180, 11.480],
  ["M9", 9.180, 15.480],
  ["M9", 9.180, 19.480],
  ["M9", 9.180, 23.480],
  ["M9", 9.180, 61.480],
  ["M9", 9.180, 65.480],
  ["M9", 9.180, 69.480],
  ["M9", 9.180, 73.480],
  ["M9", 9.180, 111.480],
  ["M9", 9.180, 115.480],
  ["M9", 9.180, 119.480],
  ["M9", 9.180, 123.480],
  ["M9", 9.180, 161.480],
  ["M9", 9.180, 165.480],
  ["M9", 9.180, 169.480],
  ["M9", 9.180, 173.480],
  ["M9", 9.180, 211.480],
  ["M9", 9.180, 215.480],
  ["M9", 9.180, 219.480],
  ["M9", 9.180, 223.480],
  ["M9", 9.180, 261.480],
  ["M9", 9.180, 265.480],
  ["M9", 9.180, 269.480],
  ["M9", 9.180, 273.480],
  ["M9", 52.380, 36.480],
  ["M9", 52.380, 40.480],
  ["M9", 52.380, 44.480],
  ["M9", 52.380, 48.480],
  ["M9", 52.380, 86.480],
  ["M9", 52.380, 90.480],
  ["M9", 52.380, 94.480],
  ["M9", 52.380, 98.480],
  ["M9", 52.380, 136.480],
  ["M9", 52.380, 140.480],
  ["M9", 52.380, 144.480],
  ["M9", 52.380, 148.480],
  ["M9", 52.380, 186.480],
  ["M9", 52.380, 190.480],
  ["M9", 52.380, 194.480],
  ["M9", 52.380, 198.480],
  ["M9", 52.380, 236.480],
  ["M9", 52.380, 240.480],
  ["M9", 52.380, 244.480],
  ["M9", 52.380, 248.480],
  ["M9", 52.380, 286.480],
  ["M9", 52.380, 290.480],
  ["M9", 52.380, 294.480],
  ["M9", 52.380, 298.480],
  ["M9", 106.380, 11.480],
  ["M9", 106.380, 15.480],
  ["M9", 106.380, 19.480],
  ["M9", 106.380, 23.480],
  ["M9", 95.580, 11.480],
  ["M9", 95.580, 15.480],
  ["M9", 95.580, 19.480],
  ["M9", 95.580, 23.480],
  ["M9", 106.380, 61.480],
  ["M9", 106.380, 65.480],
  ["M9", 106.380, 69.480],
  ["M9", 106.380, 73.480],
  ["M9", 95.580, 61.480],
  ["M9", 95.580, 65.480],
  ["M9", 95.580, 69.480],
  ["M9", 95.580, 73.480],
  ["M9", 106.380, 111.480],
  ["M9", 106.380, 115.480],
  ["M9", 106.380, 119.480],
  ["M9", 106.380, 123.480],
  ["M9", 95.580, 111.480],
  ["M9", 95.580, 115.480],
  ["M9", 95.580, 119.480],
  ["M9", 95.580, 123.480],
  ["M9", 106.380, 161.480],
  ["M9", 106.380, 165.480],
  ["M9", 106.380, 169.480],
  ["M9", 106.380, 173.480],
  ["M9", 95.580, 161.480],
  ["M9", 95.580, 165.480],
  ["M9", 95.580, 169.480],
  ["M9", 95.580, 173.480],
  ["M9", 106.380, 211.480],
  ["M9", 106.380, 215.480],
  ["M9", 106.380, 219.480],
  ["M9", 106.380, 223.480],
  ["M9", 95.580, 211.480],
  ["M9", 95.580, 215.480],
  ["M9", 95.580, 219.480],
  ["M9", 95.580, 223.480],
  ["M9", 106.380, 261.480],
  ["M9", 106.380, 265.480],
  ["M9", 106.380, 269.480],
  ["M9", 106.380, 273.480],
  ["M9", 95.580, 261.480],
  ["M9", 95.580, 265.480],
  ["M9", 95.580, 269.480],
  ["M9", 95.580, 273.480],
  ["M9", 149.580, 36.480],
  ["M9", 149.580, 40.480],
  ["M9", 149.580, 44.480],
  ["M9", 149.580, 48.480],
  ["M9", 149.580, 86.480],
  ["M9", 149.580, 90.480],
  ["M9", 149.580, 94.480],
  ["M9", 149.580, 98.480],
  ["M9", 149.580, 136.480],
  ["M9", 149.580, 140.480],
  ["M9", 149.580, 144.480],
  ["M9", 149.580, 148.480],
  ["M9", 149.580, 186.480],
  ["M9", 149.580, 190.480],
  ["M9", 149.580, 194.480],
  ["M9", 149.580, 198.480],
  ["M9", 149.580, 236.480],
  ["M9", 149.580, 240.480],
  ["M9", 149.580, 244.480],
  ["M9", 149.580, 248.480],
  ["M9", 149.580, 286.480],
  ["M9", 149.580, 290.480],
  ["M9", 149.580, 294.480],
  ["M9", 149.580, 298.480],
  ["M9", 192.780, 11.480],
  ["M9", 192.780, 15.480],
  ["M9", 192.780, 19.480],
  ["M9", 192.780, 23.480],
  ["M9", 192.780, 61.480],
  ["M9", 192.780, 65.480],
  ["M9", 192.780, 69.480],
  ["M9", 192.780, 73.480],
  ["M9", 192.780, 111.480],
  ["M9", 192.780, 115.480],
  ["M9", 192.780, 119.480],
  ["M9", 192.780, 123.480],
  ["M9", 192.780, 161.480],
  ["M9", 192.780, 165.480],
  ["M9", 192.780, 169.480],
  ["M9", 192.780, 173.480],
  ["M9", 192.780, 211.480],
  ["M9", 192.780, 215.480],
  ["M9", 192.780, 219.480],
  ["M9", 192.780, 223.480],
  ["M9", 192.780, 261.480],
  ["M9", 192.780, 265.480],
  ["M9", 192.780, 269.480],
  ["M9", 192.780, 273.480],
  ["M9", 235.980, 36.480],
  ["M9", 235.980, 40.480],
  ["M9", 235.980, 44.480],
  ["M9", 235.980, 48.480],
  ["M9", 246.780, 36.480],
  ["M9", 246.780, 40.480],
  ["M9", 246.780, 44.480],
  ["M9", 246.780, 48.480],
  ["M9", 235.980, 86.480],
  ["M9", 235.980, 90.480],
  ["M9", 235.980, 94.480],
  ["M9", 235.980, 98.480],
  ["M9", 246.780, 86.480],
  ["M9", 246.780, 90.480],
  ["M9", 246.780, 94.480],
  ["M9", 246.780, 98.480],
  ["M9", 235.980, 136.480],
  ["M9", 235.980, 140.480],
  ["M9", 235.980, 144.480],
  ["M9", 235.980, 148.480],
  ["M9", 246.780, 136.480],
  ["M9", 246.780, 140.480],
  ["M9", 246.780, 144.480],
  ["M9", 246.780, 148.480],
  ["M9", 235.980, 186.480],
  ["M9", 235.980, 190.480],
  ["M9", 235.980, 194.480],
  ["M9", 235.980, 198.480],
  ["M9", 246.780, 186.480],
  ["M9", 246.780, 190.480],
  ["M9", 246.780, 194.480],
  ["M9", 246.780, 198.480],
  ["M9", 235.980, 236.480],
  ["M9", 235.980, 240.480],
  ["M9", 235.980, 244.480],
  ["M9", 235.980, 248.480],
  ["M9", 246.780, 236.480],
  ["M9", 246.780, 240.480],
  ["M9", 246.780, 244.480],
  ["M9", 246.780, 248.480],
  ["M9", 235.980, 286.480],
  ["M9", 235.980, 290.480],
  ["M9", 235.980, 294.480],
  ["M9", 235.980, 298.480],
  ["M9", 246.780, 286.480],
  ["M9", 246.780, 290.480],
  ["M9", 246.780, 294.480],
  ["M9", 246.780, 298.480],
  ["M9", 279.180, 11.480],
  ["M9", 279.180, 15.480],
  ["M9", 279.180, 19.480],
  ["M9", 279.180, 23.480],
  ["M9", 289.980, 11.480],
  ["M9", 289.980, 15.480],
  ["M9", 289.980, 19.480],
  ["M9", 289.980, 23.480],
  ["M9", 279.180, 61.480],
  ["M9", 279.180, 65.480],
  ["M9", 279.180, 69.480],
  ["M9", 279.180, 73.480],
  ["M9", 289.980, 61.480],
  ["M9", 289.980, 65.480],
  ["M9", 289.980, 69.480],
  ["M9", 289.980, 73.480],
  ["M9", 279.180, 111.480],
  ["M9", 279.180, 115.480],
  ["M9", 279.180, 119.480],
  ["M9", 279.180, 123.480],
  ["M9", 289.980, 111.480],
  ["M9", 289.980, 115.480],
  ["M9", 289.980, 119.480],
  ["M9", 289.980, 123.480],
  ["M9", 279.180, 161.480],
  ["M9", 279.180, 165.480],
  ["M9", 279.180, 169.480],
  ["M9", 279.180, 173.480],
  ["M9", 289.980, 161.480],
  ["M9", 289.980, 165.480],
  ["M9", 289.980, 169.480],
  ["M9", 289.980, 173.480],
  ["M9", 279.180, 211.480],
  ["M9", 279.180, 215.480],
  ["M9", 279.180, 219.480],
  ["M9", 279.180, 223.480],
  ["M9", 289.980, 211.480],
  ["M9", 289.980, 215.480],
  ["M9", 289.980, 219.480],
  ["M9", 289.980, 223.480],
  ["M9", 279.180, 261.480],
  ["M9", 279.180, 265.480],
  ["M9", 279.180, 269.480],
  ["M9", 279.180, 273.480],
  ["M9", 289.980, 261.480],
  ["M9", 289.980, 265.480],
  ["M9", 289.980, 269.480],
  ["M9", 289.980, 273.480]
]
# VSS: 42 bumps, 264 points
sources.VSS = [
  ["M9", 14.580, 36.480],
  ["M9", 14.580, 40.480],
  ["M9", 14.580, 44.480],
  ["M9", 14.580, 48.480],
  ["M9", 3.780, 36.480],
  ["M9", 3.780, 40.480],
  ["M9", 3.780, 44.480],
  ["M9", 3.780, 48.480],
  ["M9", 14.580, 86.480],
  ["M9", 14.580, 90.480],
  ["M9", 14.580, 94.480],
  ["M9", 14.580, 98.480],
  ["M9", 3.780, 86.480],
  ["M9", 3.780, 90.480],
  ["M9", 3.780, 94.480],
  ["M9", 3.780, 98.480],
  ["M9", 14.580, 136.480],
  ["M9", 14.580, 140.480],
  ["M9", 14.580, 144.480],
  ["M9", 14.580, 148.480],
  ["M9", 3.780, 136.480],
  ["M9", 3.780, 140.480],
  ["M9", 3.780, 144.480],
  ["M9", 3.780, 148.480],
  ["M9", 14.580, 186.480],
  ["M9", 14.580, 190.480],
  ["M9", 14.580, 194.480],
  ["M9", 14.580, 198.480],
  ["M9", 3.780, 186.480],
  ["M9", 3.780, 190.480],
  ["M9", 3.780, 194.480],
  ["M9", 3.780, 198.480],
  ["M9", 14.580, 236.480],
  ["M9", 14.580, 240.480],
  ["M9", 14.580, 244.480],
  ["M9", 14.580, 248.480],
  ["M9", 3.780, 236.480],
  ["M9", 3.780, 240.480],
  ["M9", 3.780, 244.480],
  ["M9", 3.780, 248.480],
  ["M9", 14.580, 286.480],
  ["M9", 14.580, 290.480],
  ["M9", 14.580, 294.480],
  ["M9", 14.580, 298.480],
  ["M9", 3.780, 286.480],
  ["M9", 3.780, 290.480],
  ["M9", 3.780, 294.480],
  ["M9", 3.780, 298.480],
  ["M9", 46.980, 11.480],
  ["M9", 46.980, 15.480],
  ["M9", 46.980, 19.480],
  ["M9", 46.980, 23.480],
  ["M9", 57.780, 11.480],
  ["M9", 57.780, 15.480],
  ["M9", 57.780, 19.480],
  ["M9", 57.780, 23.480],
  ["M9", 46.980, 61.480],
  ["M9", 46.980, 65.480],
  ["M9", 46.980, 69.480],
  ["M9", 46.980, 73.480],
  ["M9", 57.780, 61.480],
  ["M9", 57.780, 65.480],
  ["M9", 57.780, 69.480],
  ["M9", 57.780, 73.480],
  ["M9", 46.980, 111.480],
  ["M9", 46.980, 115.480],
  ["M9", 46.980, 119.480],
  ["M9", 46.980, 123.480],
  ["M9", 57.780, 111.480],
  ["M9", 57.780, 115.480],
  ["M9", 57.780, 119.480],
  ["M9", 57.780, 123.480],
  ["M9", 46.980, 161.480],
  ["M9", 46.980, 165.480],
  ["M9", 46.980, 169.480],
  ["M9", 46.980, 173.480],
  ["M9", 57.780, 161.480],
  ["M9", 57.780, 165.480],
  ["M9", 57.780, 169.480],
  ["M9", 57.780, 173.480],
  ["M9", 46.980, 211.480],
  ["M9", 46.980, 215.480],
  ["M9", 46.980, 219.480],
  ["M9", 46.980, 223.480],
  ["M9", 57.780, 211.480],
  ["M9", 57.780, 215.480],
  ["M9", 57.780, 219.480],
  ["M9", 57.780, 223.480],
  ["M9", 46.980, 261.480],
  ["M9", 46.980, 265.480],
  ["M9", 46.980, 269.480],
  ["M9", 46.980, 273.480],
  ["M9", 57.780, 261.480],
  ["M9", 57.780, 265.480],
  ["M9", 57.780, 269.480],
  ["M9", 57.780, 273.480],
  ["M9", 100.980, 36.480],
  ["M9", 100.980, 40.480],
  ["M9", 100.980, 44.480],
  ["M9", 100.980, 48.480],
  ["M9", 100.980, 86.480],
  ["M9", 100.980, 90.480],
  ["M9", 100.980, 94.480],
  ["M9", 100.980, 98.480],
  ["M9", 100.980, 136.480],
  ["M9", 100.980, 140.480],
  ["M9", 100.980, 144.480],
  ["M9", 100.980, 148.480],
  ["M9", 100.980, 186.480],
  ["M9", 100.980, 190.480],
  ["M9", 100.980, 194.480],
  ["M9", 100.980, 198.480],
  ["M9", 100.980, 236.480],
  ["M9", 100.980, 240.480],
  ["M9", 100.980, 244.480],
  ["M9", 100.980, 248.480],
  ["M9", 100.980, 286.480],
  ["M9", 100.980, 290.480],
  ["M9", 100.980, 294.480],
  ["M9", 100.980, 298.480],
  ["M9", 144.180, 11.480],
  ["M9", 144.180, 15.480],
  ["M9", 144.180, 19.480],
  ["M9", 144.180, 23.480],
  ["M9", 154.980, 11.480],
  ["M9", 154.980, 15.480],
  ["M9", 154.980, 19.480],
  ["M9", 154.980, 23.480],
  ["M9", 144.180, 61.480],
  ["M9", 144.180, 65.480],
  ["M9", 144.180, 69.480],
  ["M9", 144.180, 73.480],
  ["M9", 154.980, 61.480],
  ["M9", 154.980, 65.480],
  ["M9", 154.980, 69.480],
  ["M9", 154.980, 73.480],
  ["M9", 144.180, 111.480],
  ["M9", 144.180, 115.480],
  ["M9", 144.180, 119.480],
  ["M9", 144.180, 123.480],
  ["M9", 154.980, 111.480],
  ["M9", 154.980, 115.480],
  ["M9", 154.980, 119.480],
  ["M9", 154.980, 123.480],
  ["M9", 144.180, 161.480],
  ["M9", 144.180, 165.480],
  ["M9", 144.180, 169.480],
  ["M9", 144.180, 173.480],
  ["M9", 154.980, 161.480],
  ["M9", 154.980, 165.480],
  ["M9", 154.980, 169.480],
  ["M9", 154.980, 173.480],
  ["M9", 144.180, 211.480],
  ["M9", 144.180, 215.480],
  ["M9", 144.180, 219.480],
  ["M9", 144.180, 223.480],
  ["M9", 154.980, 211.480],
  ["M9", 154.980, 215.480],
  ["M9", 154.980, 219.480],
  ["M9", 154.980, 223.480],
  ["M9", 144.180, 261.480],
  ["M9", 144.180, 265.480],
  ["M9", 144.180, 269.480],
  ["M9", 144.180, 273.480],
  ["M9", 154.980, 261.480],
  ["M9", 154.980, 265.480],
  ["M9", 154.980, 269.480],
  ["M9", 154.980, 273.480],
  ["M9", 187.380, 36.480],
  ["M9", 187.380, 40.480],
  ["M9", 187.380, 44.480],
  ["M9", 187.380, 48.480],
  ["M9", 198.180, 36.480],
  ["M9", 198.180, 40.480],
  ["M9", 198.180, 44.480],
  ["M9", 198.180, 48.480],
  ["M9", 187.380, 86.480],
  ["M9", 187.380, 90.480],
  ["M9", 187.380, 94.480],
  ["M9", 187.380, 98.480],
  ["M9", 198.180, 86.480],
  ["M9", 198.180, 90.480],
  ["M9", 198.180, 94.480],
  ["M9", 198.180, 98.480],
  ["M9", 187.380, 136.480],
  ["M9", 187.380, 140.480],
  ["M9", 187.380, 144.480],
  ["M9", 187.380, 148.480],
  ["M9", 198.180, 136.480],
  ["M9", 198.180, 140.480],
  ["M9", 198.180, 144.480],
  ["M9", 198.180, 148.480],
  ["M9", 187.380, 186.480],
  ["M9", 187.380, 190.480],
  ["M9", 187.380, 194.480],
  ["M9", 187.380, 198.480],
  ["M9", 198.180, 186.480],
  ["M9", 198.180, 190.480],
  ["M9", 198.180, 194.480],
  ["M9", 198.180, 198.480],
  ["M9", 187.380, 236.480],
  ["M9", 187.380, 240.480],
  ["M9", 187.380, 244.480],
  ["M9", 187.380, 248.480],
  ["M9", 198.180, 236.480],
  ["M9", 198.180, 240.480],
  ["M9", 198.180, 244.480],
  ["M9", 198.180, 248.480],
  ["M9", 187.380, 286.480],
  ["M9", 187.380, 290.480],
  ["M9", 187.380, 294.480],
  ["M9", 187.380, 298.480],
  ["M9", 198.180, 286.480],
  ["M9", 198.180, 290.480],
  ["M9", 198.180, 294.480],
  ["M9", 198.180, 298.480],
  ["M9", 241.380, 11.480],
  ["M9", 241.380, 15.480],
  ["M9", 241.380, 19.480],
  ["M9", 241.380, 23.480],
  ["M9", 241.380, 61.480],
  ["M9", 241.380, 65.480],
  ["M9", 241.380, 69.480],
  ["M9", 241.380, 73.480],
  ["M9", 241.380, 111.480],
  ["M9", 241.380, 115.480],
  ["M9", 241.380, 119.480],
  ["M9", 241.380, 123.480],
  ["M9", 241.380, 161.480],
  ["M9", 241.380, 165.480],
  ["M9", 241.380, 169.480],
  ["M9", 241.380, 173.480],
  ["M9", 241.380, 211.480],
  ["M9", 241.380, 215.480],
  ["M9", 241.380, 219.480],
  ["M9", 241.380, 223.480],
  ["M9", 241.380, 261.480],
  ["M9", 241.380, 265.480],
  ["M9", 241.380, 269.480],
  ["M9", 241.380, 273.480],
  ["M9", 284.580, 36.480],
  ["M9", 284.580, 40.480],
  ["M9", 284.580, 44.480],
  ["M9", 284.580, 48.480],
  ["M9", 284.580, 86.480],
  ["M9", 284.580, 90.480],
  ["M9", 284.580, 94.480],
  ["M9", 284.580, 98.480],
  ["M9", 284.580, 136.480],
  ["M9", 284.580, 140.480],
  ["M9", 284.580, 144.480],
  ["M9", 284.580, 148.480],
  ["M9", 284.580, 186.480],
  ["M9", 284.580, 190.480],
  ["M9", 284.580, 194.480],
  ["M9", 284.580, 198.480],
  ["M9", 284.580, 236.480],
  ["M9", 284.580, 240.480],
  ["M9", 284.580, 244.480],
  ["M9", 284.580, 248.480],
  ["M9", 284.580, 286.480],
  ["M9", 284.580, 290.480],
  ["M9", 284.580, 294.480],
  ["M9", 284.580, 298.480]
]
