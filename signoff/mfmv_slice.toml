# ----------------------------------------------------------------------
# mfmv_slice.toml  Sign-off configuration of the slice
# ----------------------------------------------------------------------

include = "signoff/mfmv_slice.limits.toml"
design  = "designs/mfmv_slice.json"

[files]
synth = "build/mfmv_slice/1_synth.v"
odb   = "build/mfmv_slice/6_final.odb"
gds   = "build/mfmv_slice/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mfmv_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfmv_slice_shift.sdc"]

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
