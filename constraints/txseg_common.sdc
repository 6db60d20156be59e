# ==============================================================================
# txseg_common.sdc : clocks, port budgets and crossings of txseg
# ==============================================================================

# Times in ps, capacitances in fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$txseg_mode eq "func"} {
  set period(clk_core) 888.889
  set period(hclk)     2500.000
  set period(tx_clk)   1204.703
} else {
  set period(clk_core) 5000.000
  set period(hclk)     5000.000
  set period(tx_clk)   5000.000
}

foreach clock {clk_core hclk tx_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
  set_clock_uncertainty -hold  8.0                             [get_clocks $clock]
}

# Forwarded lane clocks
for {set lane 0} {$lane < 4} {incr lane} {
  create_generated_clock -name tx_fclk$lane -source [get_ports tx_clk] -divide_by 2 [get_ports "tx_fclk\[$lane\]"]
}

# Data and its forwarded clock leave on one tx_clk edge, so period jitter is
# common to both and only 8 ps is taken from the pin window on each side.
if {$txseg_mode eq "func"} {
  set_clock_uncertainty -setup 8.0 [get_clocks tx_fclk*]
} else {
  set_clock_uncertainty -setup [expr {0.03 * 2 * $period(tx_clk)}] [get_clocks tx_fclk*]
}
set_clock_uncertainty -hold 8.0 [get_clocks tx_fclk*]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable and test mode are straps, low in operation and high while shifting
if {$txseg_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fake*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Delays outside the block, as a share of the clock period, counted from the
# mean clock arrival at the registers
# The mean arrival is measured once a clock for each reading of this file,
# since each measurement walks every register clock pin
array unset ::txseg_outside
proc port_budget {clock percent patterns} {
  if {![info exists ::txseg_outside($clock)]} {
    set ::txseg_outside($clock) [at_mean_arrival $clock]
  }
  set outside $::txseg_outside($clock)
  set delay   [expr {$percent / 100.0 * $::period($clock)}]
  set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0.0    $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0    $outputs
  }
}

if {$txseg_mode eq "func"} {
  set west_percent  65
  set desc_percent  45
  set ack_percent   40
  set ahb_percent   50
  set slot_percent  45
  set test_percent  50
} else {
  set west_percent  50
  set desc_percent  50
  set ack_percent   50
  set ahb_percent   50
  set slot_percent  50
  set test_percent  50
}

# West host read interface
port_budget clk_core $west_percent {rdreq_* rdrsp_*}

# North interfaces
port_budget clk_core $desc_percent {desc_*}
port_budget clk_core $ack_percent  {ack_* cpl_*}
port_budget hclk     $ahb_percent  {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hresp hrdata*}

# East slot strobe
port_budget tx_clk $slot_percent {slot_sync}

# South test ports, each chain timed in its own domain
port_budget clk_core $test_percent {scan_en test_mode}
set chain 0
foreach clock {clk_core clk_core clk_core clk_core clk_core clk_core hclk tx_clk} {
  port_budget $clock $test_percent [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  incr chain
}

# ------------------------------------------------------------------------------
# East lanes
# ------------------------------------------------------------------------------

if {$txseg_mode eq "func"} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set pins [get_ports [list "tx_data$lane\[*\]" "tx_valid\[$lane\]"]]
    set_output_delay -clock tx_fclk$lane -max -30.0 $pins
    set_output_delay -clock tx_fclk$lane -min  30.0 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -add_delay -max -30.0 $pins
    set_output_delay -clock tx_fclk$lane -clock_fall -add_delay -min  30.0 $pins
    # Edge-aligned double data rate: each word must switch within 30 ps of
    # the forwarded clock edge that the same tx_clk edge launches, so setup
    # and hold are both checked against that edge. The launch side moves
    # (-start), because tx_clk has twice the edges of tx_fclk. The
    # testbench's lane receiver fails a run if any tx_fclk misses its toggle
    # in a tx_clk cycle, which holds the one edge a word that this rests on.
    set_multicycle_path -setup -start 0  -to $pins
    set_multicycle_path -hold  -start -1 -to $pins
  }
} else {
  port_budget tx_clk 50 {tx_data* tx_valid*}
}

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing is a synchronizer, a Gray
# pointer or a request and acknowledge pair, so its hold check is cut and its
# delay is bounded by the shorter of the two periods. A Gray pointer's bits
# must arrive within one launch period, or a later step could overtake an
# earlier one at the capturing flops and break the one-bit change.
foreach {launch capture} {clk_core tx_clk  tx_clk clk_core  clk_core hclk  hclk clk_core} {
  set bound [expr {min($period($launch), $period($capture))}]
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The raw resets are asynchronous. Each enters its own domain's synchronizer
# and a peer flag synchronizer in the domains listed with it, so each path is
# bounded by one period of the capturing clock, without hold. rst_core_n also
# gates the clk_core handshake ports: desc_ready, rdreq_valid, ack_ready and
# cpl_valid on their way out, and desc_valid, rdreq_ready, ack_valid and
# cpl_ready on their way in. The same bound covers these paths, to the output
# ports within their budgets and to the registers behind the inputs: the
# pin's fall is asynchronous to clk_core, so the gate closes the ports from
# the first edge that it meets in time, and its rise changes no port, since
# the domain reset still holds every valid and ready that the core drives low
# for the synchronizer's and pipeline's cycles after it.
foreach {reset clocks} {rst_core_n {clk_core tx_clk hclk}  tx_rst_n {tx_clk clk_core}  hresetn {hclk clk_core}} {
  foreach clock $clocks {
    set_max_delay -ignore_clock_latency -from [get_ports $reset] -to [get_clocks $clock] $period($clock)
  }
  set_false_path -hold -from [get_ports $reset]
}
