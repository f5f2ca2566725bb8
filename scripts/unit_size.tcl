yosys -import
source flow/settings.tcl

set out_dir $::env(OUT_DIR)
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set slow_libs [corner_libs SS]
set liberty_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

# READ
# The same reading as flow/synth.tcl, except that slang keeps every instance as a module of its
# own, named TYPE$rmm.INSTANCE.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top $top -G COMPACT_WIDTH=$::env(COMPACT_WIDTH) \
  --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# UNITS
# Each instance in the top is a unit. Whatever lies below a unit is flattened into it.
tee -q -o $out_dir/unit_modules.txt ls
set fh [open $out_dir/unit_modules.txt]
set module_names [regexp -all -inline {\S+} [read $fh]]
close $fh

set unit_type {}
foreach name $module_names {
  if {[regexp {^\\?([^$]+)\$([^.]+)\.([^.]+)$} $name -> type parent instance] && $parent eq $top} {
    dict set unit_type $name $type
    setattr -mod -set keep_hierarchy 1 $name
  }
}
if {[dict size $unit_type] == 0} {
  error "unit_size: no instance of $top found among [llength $module_names] modules"
}
flatten

# SYNTHESIS
# The settings of flow/synth.tcl, without its flattening and register renaming.
set synth_args [list -top $top -noabc -extra-map +/choices/kogge-stone.v]
synth {*}$synth_args
opt -purge

set seq_lib [lsearch -inline -glob $slow_libs "*SEQ_${primary_vt}VT*"]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $port_buffer A Y

# Kept apart, the units leave a few net bits undriven in the reader and the ingest that the flat
# synthesis does not, so the check's problems are counted and printed instead of stopping here.
tee -q -o $out_dir/unit_check.txt check -mapped
set fh [open $out_dir/unit_check.txt]
set problems [regexp -all -line {^Warning:} [read $fh]]
close $fh
tee -q -o $out_dir/unit_stat.txt stat {*}$liberty_args -top $top

# CELL AREAS
# Taken from the Liberty files, since the statistics print areas rounded.
set cell_area {}
foreach lib $slow_libs {
  set fh [open $lib]
  set cell ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set cell_area $cell $area
      set cell ""
    }
  }
  close $fh
}

# COUNT
# Standard cells, flops and area of each module, from the local counts of the statistics.
set fh [open $out_dir/unit_stat.txt]
set module ""
set counts {}
while {[gets $fh line] >= 0} {
  if {[regexp {^=== (.*) ===$} $line -> module]} {
    set module [string trimleft $module "\\"]
    dict set counts $module {cells 0 flops 0 area 0.0 macros 0}
    continue
  }
  if {$module eq "" || $module eq "design hierarchy"} {
    continue
  }
  if {$module eq $top && [regexp {^\s+([0-9]+)\s+-\s+submodules$} $line -> number]} {
    set top_instances $number
  }
  if {![regexp {^\s+([0-9]+)\s+[0-9.eE+]+\s{3}(\S+)$} $line -> number type]} {
    continue
  }
  if {$type in $macro_masters} {
    dict set counts $module macros [expr {[dict get $counts $module macros] + $number}]
    continue
  }
  if {![dict exists $cell_area $type]} {
    error "unit_size: no Liberty area for $type in $module"
  }
  dict set counts $module cells [expr {[dict get $counts $module cells] + $number}]
  dict set counts $module area [expr {[dict get $counts $module area] + $number * [dict get $cell_area $type]}]
  if {[string match DFF* $type]} {
    dict set counts $module flops [expr {[dict get $counts $module flops] + $number}]
  }
}
close $fh

if {![info exists top_instances] || $top_instances != [dict size $unit_type]} {
  error "unit_size: $top holds [expr {[info exists top_instances] ? $top_instances : {no}}] instances, [dict size $unit_type] taken as units"
}

# TABLE
# One row for each unit type, with its instance count, and one for the top's own cells.
set rows {}
dict for {name type} $unit_type {
  set name [string trimleft $name "\\"]
  if {![dict exists $counts $name]} {
    error "unit_size: no statistics for $name"
  }
  if {![dict exists $rows $type]} {
    dict set rows $type {instances 0 cells 0 flops 0 area 0.0 macros 0}
  }
  foreach key {cells flops area macros} {
    dict set rows $type $key [expr {[dict get $rows $type $key] + [dict get $counts $name $key]}]
  }
  dict set rows $type instances [expr {[dict get $rows $type instances] + 1}]
}
if {![dict exists $counts $top]} {
  error "unit_size: no statistics for $top"
}
dict set rows "$top (top level)" [dict merge {instances 1} [dict get $counts $top]]

set total_cells 0
set total_flops 0
set total_area 0.0
set total_macros 0
set table [open $out_dir/unit_size.txt w]
foreach channel [list stdout $table] {
  puts $channel [format "%-24s %9s %9s %9s %12s %7s" unit instances cells flops area_um2 macros]
}
foreach type [lsort [dict keys $rows]] {
  set row [dict get $rows $type]
  set line [format "%-24s %9d %9d %9d %12.1f %7d" $type [dict get $row instances] [dict get $row cells] \
    [dict get $row flops] [dict get $row area] [dict get $row macros]]
  foreach channel [list stdout $table] {
    puts $channel $line
  }
  incr total_cells [dict get $row cells]
  incr total_flops [dict get $row flops]
  incr total_macros [dict get $row macros]
  set total_area [expr {$total_area + [dict get $row area]}]
}
set line [format "%-24s %9s %9d %9d %12.1f %7d" total "" $total_cells $total_flops $total_area $total_macros]
foreach channel [list stdout $table] {
  puts $channel $line
  puts $channel "check: $problems problems, listed in unit_check.txt"
}
close $table
