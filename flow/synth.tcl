# Synthesis of one level to ASAP7 LVT cells
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(BUILD_DIR)

# Cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(KIT_SRAM_LIB)] {
    read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {$::env(SYNTH_TAPS) ne ""} {
    lappend slang_args -G TAPS=$::env(SYNTH_TAPS)
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat
synth -top $top -flatten -noabc
opt -purge

# Register names
# Flops take their register's name before mapping, so that equivalence and scan scripts find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt

# Logic
setundef -zero
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty_args -liberty $lib
}
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HI) -locell {*}$::env(SYNTH_TIE_LO)
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Black boxes keep the RTL's parameters, which OpenROAD's netlist reader does not take.
foreach module $::env(SYNTH_BLACKBOXES) {
    foreach parameter $::env(SYNTH_BLACKBOX_PARAMETERS) {
        setparam -unset $parameter t:$module
    }
}

# Reports and netlist
tee -o $out/1_synth_check.rpt check
tee -o $out/1_synth_stat.rpt stat {*}$liberty_args -liberty $::env(KIT_SRAM_LIB)
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
