# ----------------------------------------------------------------------
# mfmv_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------------

include = "signoff/mfmv_slice.limits.toml"
design  = "designs/mfmv_slice.json"

[files]
synth = "build/mfmv_slice/1_synth.v"
odb   = "build/mfmv_slice/12_final.odb"
gds   = "build/mfmv_slice/12_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mfmv_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfmv_slice_shift.sdc"]

# Port budgets of the slice, derived from the top: the top registers every
# signal to and from a slice, so each side of the wire gets half a period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the slice's test interface and is held by the test modes' SDC; the slice's clock gates open on scan_en alone, so no slice logic reads it"
