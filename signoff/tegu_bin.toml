# ---------------------------------------------------------------------------
# tegu_bin.toml    Sign-off configuration of the Tegu-BIN block
# ---------------------------------------------------------------------------

include = "signoff/tegu_bin.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------------------
# Built views
# ---------------------------------------------------------------------------

# The stage is final unless a run judges an earlier routed database (-D stage=8_drt).
[vars]
stage = "final"

[files]
synth = "build/tegu_bin/1_synth.v"
odb   = "build/tegu_bin/$stage.odb"
gds   = "build/tegu_bin/$stage.gds"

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
what   = "constant_output"
names  = ["direct_data[46]", "direct_data[47]", "direct_data[94]", "direct_data[95]"]
reason = "bits 47:46 of each direct record are 0 by the record format"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "every write is one 16-byte aligned line"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid*", "s_axil_awprot*", "s_axil_arprot*"]
reason = "one write ID and no protection levels"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bresp[0]"]
reason = "only SLVERR and DECERR count as write errors, and both have bit 1 set"

[[allow]]
what   = "unread_input"
names  = ["prim_data[0]", "prim_data[1]"]
reason = "bits 1:0 of a primitive record are reserved and not read"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

# ---------------------------------------------------------------------------
# Further throughput cases
# ---------------------------------------------------------------------------

# design.json holds the twelve runs that a bench may have, so these run here, under coverage and mutants.
# The mesh run checks the bound of the design before chained issue and is run on its own
# (scripts/bench_mesh.sh), as a listed miss.
[[extra_bench]]
top      = "tegu_bin_tb"
files    = ["tb/tegu_bin_tb_pkg.sv", "tb/tegu_bin_tb_tests.sv", "tb/axi_memory.sv", "tb/prim_driver.sv",
            "tb/raster_model.sv", "tb/reg_master.sv", "tb/tegu_bin_tb.sv"]
plusargs = ["+test=large +seed=14"]

# Directed cases of chained issue, the list writer, the AXI4 port and the AXI valids at reset edges
[[extra_bench]]
top      = "tegu_bin_directed_tb"
files    = ["tb/tegu_bin_tb_pkg.sv", "tb/tegu_bin_tb_tests.sv", "tb/tegu_bin_directed_tests.sv",
            "tb/tegu_bin_reset_edge_tests.sv", "tb/axi_memory.sv", "tb/prim_driver.sv", "tb/raster_model.sv",
            "tb/reg_master.sv", "tb/tegu_bin_directed_tb.sv"]
plusargs = ["+test=chain_run +seed=21", "+test=chain_forward +seed=22", "+test=chain_cross +seed=23",
            "+test=chunk_pair +seed=24", "+test=lanes_miss +seed=25", "+test=error_pair +seed=26",
            "+test=reset_staged +seed=27", "+test=fence_evict +seed=28", "+test=outstanding_limit +seed=29",
            "+test=pending_full +seed=30", "+test=hold_full +seed=31", "+test=inject_chain +seed=32",
            "+test=miss_take +seed=33", "+test=reset_edge_port +seed=34", "+test=reset_edge_write +seed=35",
            "+test=reset_edge_read +seed=36"]
