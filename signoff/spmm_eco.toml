include = "signoff/spmm_eco.limits.toml"
design = "design_eco.json"
patience = 4

[files]
synth = "build/flow/results/asap7/spmm/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/spmm/eco/6_final.odb"
gds = "build/flow/results/asap7/spmm/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/spmm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "placement"]

[[goal]]
figure = "eco_disturbed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level", "u_csr.acknowledge_level"]
reason = "request and acknowledge levels of the register port handshake, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "core reset pin, sampled by its reset synchronizer (two stages and an output register) when it falls and when it rises"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.first_stage"]
reason = "register port reset pin, sampled by its reset synchronizer (two stages and an output register) when it falls and when it rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_data"]
to = ["u_csr.access_write", "u_csr.access_address", "u_csr.access_data"]
reason = "request word held in reg_clk while the request level is high, captured in clk only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data"]
to = ["u_regport.rp_rdata"]
reason = "read data held in clk while the acknowledge level is high, captured in reg_clk only after the synchronized acknowledge level rises"
