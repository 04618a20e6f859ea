# ============================================================================
# tlpchk.toml
# Sign-off configuration of the tlpchk block
# ============================================================================

include  = ["signoff/tlpchk.limits.toml", "signoff/feed_points.toml"]
design   = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/tlpchk/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships an empty stub for the 64x256 macro and an OR-on-write model
# for the others, so the project's models stand in for all three.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["eg_dw_valid"]
reason = "bits 0 to 26 are always high, because DWs 0 to 31 of beat 0 and DWs 32 to 58 of beat 1 always hold TLP bytes. Bits 27 to 31 follow the beat"

[[allow]]
what   = "constant_output"
names  = ["err_lane[2]"]
reason = "the port is three bits wide, and with four lanes the lane number is 0 to 3, so bit 2 is always low"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "bursts are taken as single transfers, and protection and locking are not used (interface specification, section 8.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
          "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
          "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes haddr[13:2] and reads whole words, so bits 1:0 and 31:14 are not used"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, and IDLE and BUSY alike, so only bit 1 is read"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
          "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable field ends at bit 10 (CTRL.MPS), so write data bits 31:11 are not used"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Both FIFOs hold their pointers in Gray code only, two bits each
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_request_fifo.write_gray", "u_control.u_request_fifo.read_gray",
          "u_control.u_response_fifo.write_gray", "u_control.u_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a transfer, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.link_fifo_reset", "u_control.host_ack"]
reason = "four-phase FIFO clear handshake, each level held until the other side answers"

[[crossing]]
scheme = "reset"
from   = ["u_control.link_reset_launch_n", "u_control.host_reset_launch_n"]
reason = "each domain sees the other's reset only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_request_fifo.storage"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_response_fifo.storage"]
reason = "response FIFO words, read only once the synchronized write pointer shows them written"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_dense_egress_gap_cycles"   # longest egress gap in flits of up to four TLPs after denser ones
max    = 8

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Every port is driven by a BUFx4 and loads 10 fF, as the constraints state.
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

# Each reset is synchronous to its own clock. link_rst_n comes from the port's
# reset controller with 300 ps, 80 ps less than the ingress inputs, and
# hresetn arrives with the AHB signals.
[[timing.port]]
name     = "link_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.1]

# In the functional mode the last flop of each chain still drives its
# scan_out, so the scan ports take the budgets of their clock's interfaces.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = "scan_*[15]"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Shift runs at 5 ns, and every port has 2 ns of it outside the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
