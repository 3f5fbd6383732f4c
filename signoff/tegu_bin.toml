# ---------------------------------------------------------------------------
# tegu_bin.toml    Sign-off configuration of the Tegu-BIN block
# ---------------------------------------------------------------------------

include = "signoff/tegu_bin.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

[files]
synth = "build/tegu_bin/1_synth.v"
odb   = "build/tegu_bin/6_final.odb"
gds   = "build/tegu_bin/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tegu_bin.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tegu_bin.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Whole-word models: the kit's model ORs writes into the word.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awid*", "m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_wlast",
          "s_axil_bresp*", "s_axil_rresp*"]
reason = "single ID, single-beat 16-byte INCR writes; every register access answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid*", "s_axil_awprot*", "s_axil_arprot*"]
reason = "one write ID and no protection levels"
