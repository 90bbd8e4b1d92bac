yosys -import

set top $::env(DESIGN)
set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set keep_hierarchy [expr {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY)}]

# LIBRARIES
# LVT is named first, so flops and ties come from it. ABC may pick SLVT or RVT
# on any path, and the share of SLVT is counted after every synthesis.
set cell_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend cell_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib] 0]
  }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $kit_lib/fakeram_256x128.lib $kit_lib/fakeregfile_128x64.lib]

set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* TIE*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

read_liberty -lib -overwrite {*}$cell_libs {*}$macro_libs

# ELABORATION
# Arrays that the reader infers as memories are mapped to registers by
# memory_map, which names each bit ARRAY[word][bit]: the names that the RTL
# gets when it is read for the comparison with the final netlist. Read with
# --no-implicit-memories (run 007), the same registers came out as ARRAY[bit]
# with one flat index, and 1,053 registers of the RTL, nearly all in the
# sampler's tag, store and queue arrays, found no partner in that comparison.
# A memory that memory_map leaves unmapped stops synthesis at the check of the
# mapped netlist below.
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# COARSE
# The steps of synth's coarse part, with the memory pass taken apart so that
# every register keeps the RTL's name and content. A ROM made from a case
# statement keeps its address register (the solver's seed ROM took it in and
# came out with a data register named seed), and the sampler's footprint queue
# is not widened (it came out as three words of two entries each, named
# against the RTL's entries). Every other memory is treated as synth treats
# it; without read-port registers the solver's never-written sh[0] stayed as
# eight flops whose clock never opens.
yosys proc

# Bits without reset that are loaded with a constant one (beats_m1[0], and the
# sampler's last_x[3:1], limit_u[7:4] and p_first[0]) would be folded into it
# by opt_dff, and what they feed would then differ from the RTL, where the bit
# is unknown until it is loaded. A zero start value keeps them (the sampler's
# eight as one merged flop). Bits loaded with a zero are still folded, and the
# comparison with the RTL accepts that.
setattr -set init 7'b0 tpl_frontend*/w:beats_m1
setattr -set init 10'b0 warp_sampler*/w:last_x
setattr -set init 15'b0 warp_sampler*/w:limit_u
setattr -set init 11'b0 warp_sampler*/w:p_first

check
if {!$keep_hierarchy} {
  flatten
}
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff m:* m:*proc_rom* %d
opt_clean
memory_share -nowiden m:*queue*
memory_share m:* m:*queue* %d
opt_mem_widen m:* m:*queue* %d
opt_clean
memory_collect
opt_clean

# A synchronous reset that overrides an enable is folded into the enable, so
# that the register can go behind an inferred gate. Clock gates in the RTL
# open on reset in the same way.
techmap -map $::env(FLOW_DIR)/enable_over_reset.v
opt_clean

# FINE
# Carry lookahead is Kogge-Stone, in place of the Brent-Kung tree of the
# default map: with Brent-Kung the solver's half sum (u_solver.row to
# u_solver.half) was run 010's worst path, logic-limited at about 870 ps of
# 941 after routing. Timed with ideal wires at SS on the whole netlist, it goes
# from 801.8 to 683.3 ps and the worst register path from 817.9 to 701.8 ps,
# for 866 more cells (0.4% of the area). The multipliers' $macc cells reach
# $alu and $lcu only inside the fine map, so the lookahead map is passed there
# too.
techmap -max_iter 1 -map +/techmap.v {t:$alu}
techmap -map +/choices/kogge-stone.v {t:$lcu}
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# CLOCK GATES
# Gates are inferred on single bits, so that the group size counts flops. A
# gate for fewer than four flops costs more area and tree load than the
# enable multiplexers it removes.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# LOGIC
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -script $::env(FLOW_DIR)/abc_speed.script -D $::env(CLOCK_PERIOD_PS) \
  -constr $build/abc.constr {*}$liberty_args {*}$dont_use

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# OUTPUTS
if {$keep_hierarchy} {
  tee -o $build/reports/synth_hier_stat.json stat -json {*}$liberty_args
  write_verilog -noattr -noexpr -nohex -nodec $build/synth_hier.v
} else {
  foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
  }
  tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
  write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
}
