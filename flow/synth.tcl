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
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top $top -G COMPACT_WIDTH=$::env(COMPACT_WIDTH) \
  --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Prefix adders keep the wide position and pointer sums short at the slow corner.
synth -flatten -top $top -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Register names follow the RTL so that equivalence matches them.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set seq_lib [lsearch -inline -glob $slow_libs "*SEQ_${primary_vt}VT*"]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
abc -D $synth_period_ps {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high H -locell $tie_low L
insbuf -buf $port_buffer A Y

# CHECK AND WRITE
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
