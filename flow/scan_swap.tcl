source $::env(FLOW_DIR)/load.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set prefix sky130_fd_sc_hd__

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SYNCHRONIZERS
# Flops below these paths stay plain and off the chains. Synthesis may write
# the separators of a path in several ways, as in floorplan.tcl. Synchronizer
# instances are named u_*sync*, so a flop below such an instance that the
# list misses stops the swap.
set separator {(?:[^[:alnum:]]|_)+}
set keep_patterns {}
foreach path $::env(SCAN_EXCLUDE) {
  lappend keep_patterns "^[join [split $path .] $separator]$separator"
}
proc is_synchronizer {name} {
  foreach pattern $::keep_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SWAP
# Every flop and every clock gate gets the scan twin of the same drive,
# which the kit names with a leading s (dfrtp_2 to sdfrtp_2, dlclkp_1 to
# sdlclkp_1). odb cannot swap masters with other pins, so each instance is
# made anew under its own name and takes over the nets pin by pin.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^${prefix}(e?df\\w+|dlclkp)_(\\d+)\$" $master -> base drive]} {
    continue
  }
  if {[is_synchronizer [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {[regexp {(?:^|[./])u_\w*sync\w*[./]} [$inst getName]]} {
    error "[$inst getName] looks like a synchronizer stage, but SCAN_EXCLUDE does not name its instance"
  }
  set twin_name ${prefix}s${base}_$drive
  set twin [$db findMaster $twin_name]
  set twin_lib [get_lib_cells -quiet */$twin_name]
  if {$twin eq "NULL" || [llength $twin_lib] == 0} {
    error "[$inst getName]: $master has no scan twin $twin_name in the LEF and Liberty"
  }
  if {[lsearch -exact $::dont_use_cells $twin_name] >= 0} {
    error "[$inst getName]: scan twin $twin_name is not on the allowed cell list"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  dict incr swapped "$master -> $twin_name"
}

# TEST ENABLES
# Clock gates from synthesis may have SCE tied low. Every SCE goes to
# scan_en, and a tie cell left without loads is removed.
set joined 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$sce getNet] eq $scan_en} {
    continue
  }
  set net [$sce getNet]
  if {$net ne "NULL"} {
    $sce disconnect
    drop_if_unloaded $net
  }
  $sce connect $scan_en
  incr joined
}

global_connect

# REPORT
set report [open $report_dir/scan_swap.rpt w]
dict for {pair count} $swapped {
  puts $report [format "%7d  %s" $count $pair]
}
puts $report "[llength $kept] synchronizer flops kept plain:"
foreach name [lsort $kept] {
  puts $report "         $name"
}
puts $report "$joined test enables joined to scan_en"
puts $report "scan_en drives [llength [$scan_en getITerms]] pins"
close $report

save_stage scan_swap
