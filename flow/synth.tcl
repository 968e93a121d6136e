# ============================================================================
# synth.tcl : flat Yosys synthesis to kit cells
# ============================================================================

yosys -import

set out_dir   $::env(OUT_DIR)
set top       $::env(TOP)
set liberty   {}
set dont_use  {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    lappend liberty -liberty $lib
}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The generic pass runs without its own ABC round, so that the one mapping
# below sees the whole logic with the kit's delays. Carry chains get Yosys's
# Kogge-Stone prefix network, because the default ripple chain left the
# 32-bit beat address increment 30 gates deep.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap {*}$liberty {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Mapping for delay
# ----------------------------------------------------------------------------
setundef -zero
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# ABC sizes but does not buffer. Its fanout trees ignore placement and grew
# the netlist by 85,000 buffers, so buffering is left to repair_design.
abc -D $::env(CLOCK_PERIOD_PS) -constr $out_dir/abc.constr \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,{D};dnsize,{D}" \
    {*}$liberty {*}$dont_use

opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/synth_check.txt check -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
