include = "signoff/bfs_part.limits.toml"
design = "designs/bfs_part.json"

[files]
synth = "build/bfs_part/1_synth.v"
odb = "build/bfs_part/final.odb"
gds = "build/bfs_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfs_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL's scan outputs are tied low"

[[allow]]
what = "constant_output"
names = ["ef_vtx_id[6]", "ef_vtx_id[21]", "ef_cancel_id[6]", "ef_cancel_id[21]", "pw_vertex[6]", "pw_vertex[21]"]
reason = "bit 6 of a vertex offset selects the bank, and each lane owns one bank, so lane 0 drives it low and lane 1 high"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lq_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.740]

[[timing.port]]
name = "lr_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "bq_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "br_*"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "ef_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "pw_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "lc_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "pc_*"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lq_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.740]

[[timing.port]]
name = "lr_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "bq_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "br_*"
modes = ["shift"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "ef_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "pw_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "lc_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "pc_*"
modes = ["shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.500]
