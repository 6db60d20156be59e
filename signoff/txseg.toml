# ==============================================================================
# txseg.toml : sign-off configuration of the txseg level
# ==============================================================================

include = "signoff/txseg.limits.toml"
design  = "design.json"
patience = 4

# An earlier stage's database can be judged with -D database=...
[vars]
database = "build/txseg/final/8_final.odb"

[files]
synth = "build/txseg/synth/1_synth.v"
odb   = "$database"
gds   = "build/txseg/final/8_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txseg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txseg_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The shipped model has the ports of a single-port RAM, not the LEF's.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cpl_data[22]", "cpl_data[23]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]",
          "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]",
          "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
          "rdreq_data[0]", "rdreq_data[1]", "rdreq_data[2]", "rdreq_data[3]", "rdreq_data[4]", "rdreq_data[5]"]
reason = "zero fields of the completion format and the six low address bits of a read request, which is 64-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]",
          "desc_data[125]", "desc_data[126]", "desc_data[127]",
          "hburst[0]", "hburst[1]", "hburst[2]", "hmastlock", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]",
          "htrans[0]"]
reason = "the descriptor's top zero field is ignored; the AHB-Lite slave answers every transfer alike, whatever its burst, protection or lock, and tells NONSEQ from SEQ by nothing but htrans[1]"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Synthesis merges the top bit of each binary pointer or count with the same
# bit of its Gray copy, so write_pointer[2], finished_pointer[2] and
# slot_count[15] stand for Gray bits.
[[crossing]]
scheme = "synchroniser"
from   = ["ahb_core_port.acknowledge", "ahb_slave.request", "datapath.staging_metadata.stg_wptr_gray",
          "datapath.staging_metadata.write_pointer[2]", "transmitter.finished_pointer[2]",
          "transmitter.slot_count[15]", "transmitter.tx_finished_gray", "transmitter.tx_sent",
          "transmitter.tx_slot_gray"]
reason = "request and acknowledge toggles of the AHB port and Gray-coded staging, finished and slot pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["core_flag_hclk.stage", "core_flag_tx.stage", "core_reset_sync.sync.stage"]
reason = "the core reset pin enters its own reset synchronizer and the flag synchronizers of the tx and hclk domains"

# The pin also gates desc_valid, rdreq_ready, ack_valid and cpl_ready on
# their way in, so the registers behind them can take its fall out of step
# with clk_core. Every such register is cleared or unused once the domain
# reset, at most 12 cycles behind the pin, has acted, and the same pin holds
# the four port outputs inactive throughout. At the pin's rise the domain
# reset still holds for its synchronizer's and pipeline's cycles.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "the core reset pin gates the four clk_core handshake inputs; the registers behind them are cleared by the domain reset, at most 12 clk_core cycles behind the pin's fall, before any of their state is used, while the pin holds the handshake outputs inactive, and the domain reset outlasts the pin's rise by its synchronizer's and pipeline's cycles"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["tx_rst_n"]
to     = ["tx_flag_core.stage", "tx_reset_sync.sync.stage"]
reason = "the tx reset pin enters its own reset synchronizer and the flag synchronizer of the core domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["hresetn"]
to     = ["hclk_flag_core.stage", "hclk_release_sync.stage", "hclk_reset_sync.sync.stage"]
reason = "the AHB reset pin enters its release synchronizer, the hclk domain's reset synchronizer and the flag synchronizer of the core domain"

[[crossing]]
scheme = "qualified"
from   = ["datapath.staging_metadata.entry_store[*].header_value",
          "datapath.staging_metadata.entry_store[*].crc_store[*].crc_value"]
reason = "staging headers and CRCs are written in clk_core before the Gray write pointer passes them, and read in tx_clk only behind the synchronized pointer"

[[crossing]]
scheme = "qualified"
from   = ["ahb_core_port.response_error", "ahb_core_port.response_rdata"]
reason = "the register response is held in clk_core from before the acknowledge toggle until the next request, and taken in hclk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["ahb_slave.request_write", "ahb_slave.request_wdata", "ahb_slave.request_size", "ahb_slave.request_addr"]
reason = "the AHB request is held in hclk from before the request toggle until its acknowledge returns, and taken in clk_core on the synchronized toggle"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "csr_core"
text   = ["default: begin"]
reason = "the register FSM has seven states in a 3-bit code and no input writes the eighth"

[[coverage.exclude]]
module = "cursors"
text   = ["default: begin"]
reason = "the cursor FSM has seven states in a 3-bit code and no input writes the eighth"

[[coverage.exclude]]
module = "timeline"
text   = ["default: begin"]
reason = "the timeline FSM has five states in a 3-bit code and no input writes the other three"

[[coverage.exclude]]
module = "tracker"
text   = ["default: begin"]
reason = "the update stage's operation is loaded only from the issue select, which always names one of the six operations, so codes 6 and 7 never occur"
