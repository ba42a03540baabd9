# Scan flops: swap each plain flop for its scan twin, or put a scan mux in
# front of flops with an asynchronous reset, which have none.
# Until the chains are stitched, SI takes the flop's own QN and SE the port
# scan_en, so that hold repair already sees a short scan path on every flop.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in [$block getName]"
}
set skip_pattern [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : ""}]

proc connect_pin {inst pin net} {
  if {$net eq "NULL"} {
    return
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Inverted enable for the muxes, driven once; repair_design buffers it.
set scan_enable_n ""
proc inverted_enable {} {
  global scan_enable_n block db scan_enable
  if {$scan_enable_n eq ""} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
    set scan_enable_n [odb::dbNet_create $block scan_en_n]
    connect_pin $inverter A $scan_enable
    connect_pin $inverter Y $scan_enable_n
  }
  return $scan_enable_n
}

set swapped 0
set muxed 0
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set plain [regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]
  set reset [regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master -> vt]
  if {!$plain && !$reset} {
    continue
  }
  if {$skip_pattern ne "" && [string match $skip_pattern $name]} {
    incr skipped
    continue
  }

  if {$plain} {
    set clock [pin_net $inst CLK]
    set data [pin_net $inst D]
    set output [pin_net $inst QN]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    connect_pin $twin CLK $clock
    connect_pin $twin D $data
    connect_pin $twin QN $output
    connect_pin $twin SE $scan_enable
    connect_pin $twin SI $output
    incr swapped
    continue
  }

  # Mux: scan_en selects SI over the functional D.
  set data [pin_net $inst D]
  set output [pin_net $inst QN]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
  set muxed_data [odb::dbNet_create $block ${name}_scan_d]
  [$inst findITerm D] disconnect
  connect_pin $mux A1 $scan_enable
  connect_pin $mux A2 $output
  connect_pin $mux B1 [inverted_enable]
  connect_pin $mux B2 $data
  connect_pin $mux Y $muxed_data
  connect_pin $inst D $muxed_data
  incr muxed
}

puts "scan: $swapped flops swapped, $muxed flops with a reset muxed, $skipped left off the chains"
