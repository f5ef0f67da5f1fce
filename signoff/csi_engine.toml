include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine.bumps-$variant.toml"]
name = "csi_engine-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/orfs/results/asap7/csi_engine/$variant/1_2_yosys.v"
odb = "build/orfs/results/asap7/csi_engine/$variant/6_final.odb"
gds = "build/orfs/results/asap7/csi_engine/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/csi_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_engine_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan and global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets from outside, each taken through a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.reg_req", "u_core_regs.reg_ack"]
reason = "request and acknowledge of the four-phase register handshake, each taken through a two-flop synchronizer in the far domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_write", "u_ahb_slave.reg_wdata"]
reason = "loaded as the request rises and held until the acknowledge has returned; the core uses them only on the edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata"]
reason = "loaded before the acknowledge rises and held until the next request; the slave takes them on the edge of its synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["query_data[18]", "query_data[19]", "query_data[20]", "query_data[21]", "query_data[22]", "query_data[23]"]
reason = "bits 23:18 of the query word are ignored, as the interface notes give it"

[[allow]]
what = "unread_input"
names = ["hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register holds more than 7 bits, so write data bits 31:7 are ignored"

# HAND-OFF CONTRACT
# The committed abstract and pin order of each revision equal the ones that
# make views writes from its final database.
[[rebuilt]]
committed = "views/$variant/csi_engine.lef"
built = "build/views/$variant/csi_engine.lef"

[[rebuilt]]
committed = "views/$variant/csi_engine.pins"
built = "build/views/$variant/csi_engine.pins"
