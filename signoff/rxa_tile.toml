# ============================================================================
# rxa_tile.toml : sign-off configuration of the tile
# ============================================================================
include = "signoff/rxa_tile.limits.toml"
design  = "designs/rxa_tile.json"

[files]
synth = "build/flow_tile/results/asap7/rxa_tile/base/1_2_yosys.v"
odb   = "build/flow_tile/results/asap7/rxa_tile/base/6_final.odb"
gds   = "build/flow_tile/results/asap7/rxa_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/rxa_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/rxa_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's coupling bank model ORs its writes and its field macro model has
# the wrong ports, so the project's own models stand in for both.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "rxa_partition"
lef  = "build/flow_part/views/rxa_partition.lef"
gds  = "build/flow_part/views/rxa_partition.gds"
lib  = { slow = "build/flow_part/views/rxa_partition_slow.lib", typical = "build/flow_part/views/rxa_partition_typical.lib", fast = "build/flow_part/views/rxa_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The scan ports keep the shift budget in mode func too, where their paths
# are false. With the partition's timing view loaded, its scan pins make the
# partitions' chain inputs timed endpoints, which need a port entry.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["func"]
reason = "each asynchronous reset is synchronised in its own domain by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["request", "done_acknowledge", "acknowledge", "done_request", "core_rst_sync_n"]
modes  = ["func"]
reason = "handshake levels of the register crossing and the run end, and the core reset state seen by the fabric"

[[crossing]]
scheme = "qualified"
from   = ["request_word", "request_write", "request_wdata", "response_rdata", "response_error"]
modes  = ["func"]
reason = "held by the four-phase handshake until the synchronised request or acknowledge is seen"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fab_hburst", "fab_hprot"]
reason = "the slave accepts single transfers only and ignores burst and protection"
