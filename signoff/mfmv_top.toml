# ----------------------------------------------------------------------
# mfmv_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------

include  = "signoff/mfmv_top.limits.toml"
design   = "design.json"
patience = 4

# The slice's views: those of its routed layout, or "." for the placed
# slice's abstract that the top's placement and early checks read
[vars]
slice_views = "views"

[files]
synth = "build/mfmv_top/1_synth.v"
odb   = "build/mfmv_top/12_final.odb"
gds   = "build/mfmv_top/12_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mfmv_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfmv_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mfmv_slice"
lef  = "build/mfmv_slice/$slice_views/mfmv_slice.lef"
gds  = "build/mfmv_slice/12_final.gds"
lib  = { slow = "build/mfmv_slice/$slice_views/mfmv_slice_slow.lib", typical = "build/mfmv_slice/$slice_views/mfmv_slice_typical.lib", fast = "build/mfmv_slice/$slice_views/mfmv_slice_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp*", "axil_rresp*",
          "dma_rd_desc_data[0]", "dma_rd_desc_data[1]", "dma_rd_desc_data[2]", "dma_rd_desc_data[3]", "dma_rd_desc_data[52]", "dma_rd_desc_data[53]", "dma_rd_desc_data[54]", "dma_rd_desc_data[55]", "dma_rd_desc_data[59]", "dma_rd_desc_data[60]", "dma_rd_desc_data[61]", "dma_rd_desc_data[62]", "dma_rd_desc_data[63]",
          "dma_wr_desc_data[0]", "dma_wr_desc_data[1]", "dma_wr_desc_data[2]", "dma_wr_desc_data[52]", "dma_wr_desc_data[53]", "dma_wr_desc_data[54]", "dma_wr_desc_data[55]", "dma_wr_desc_data[59]", "dma_wr_desc_data[60]", "dma_wr_desc_data[61]", "dma_wr_desc_data[62]", "dma_wr_desc_data[63]",
          "dma_wr_tag[3]"]
reason = "every AXI4-Lite access responds OKAY; read addresses are built 16-byte aligned (bits 3 to 0) and write addresses from a word count (bits 2 to 0 tied, bit 3 live logic); a burst's beat count less one is at most 7 in a four-bit field (bits 55 to 52 tied, bit 51 live logic); tags run from 0 to 4 (tag bit 59 and the write tag's bit 3) and descriptor bits 63 to 60 are zero"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "the top's scan inputs feed the slices' chains directly; in the functional mode scan_en is held low, so no flip-flop captures them"
