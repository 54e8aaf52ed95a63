# Sign-off of the hardened partition
include = "signoff/pnt_partition.limits.toml"
design = "designs/pnt_partition.json"

[files]
synth = "build/pnt_partition/synth.v"
odb = "build/pnt_partition/final.odb"
gds = "build/pnt_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnt_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnt_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# port budgets from the spine transit (design plan, Spine transit): the
# spine inputs change no sooner than 20 ps after the mean register clock
[[timing.port]]
name = ["smp_*", "par_*", "sta_valid", "sta_write", "sta_select", "sta_all", "sta_pipe*", "sta_bank", "sta_row*", "sta_wdata*", "rst_core_n"]
modes = ["func"]
input_ns = [0.020, 0.450]

[[timing.port]]
name = ["smp_*", "par_*", "sta_valid", "sta_write", "sta_select", "sta_all", "sta_pipe*", "sta_bank", "sta_row*", "sta_wdata*", "rst_core_n"]
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = ["res_*", "sta_rdata*", "sta_rvalid"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched in the layout flow"
