yosys -import

set slices $env(MITER_SLICES)
set out_dir $env(MITER_OUT)
set gate_model sim/cells/sg13g2_slgcp_1.v

# each RTL as one flat module
# The multiplier slices are cut out, so that their inputs are compared and their products
# come in as shared free inputs. A slice is the same module on both sides, and the products
# would otherwise make every frame a multiplier equivalence.
foreach {side rtl_dir} [list gold $env(MITER_REFERENCE_RTL) gate $env(MITER_CANDIDATE_RTL)] {
  design -reset
  set files [lsort [glob $rtl_dir/*.sv]]
  read_slang --ignore-assertions --blackboxed-module vex_mul_slice --top trona_vex \
    -D VEX_MUL_SLICES=$slices {*}$files $rtl_dir/sg13g2/vex_clock_gate.sv $gate_model
  hierarchy -top trona_vex
  yosys proc
  flatten
  expose -evert trona_vex/t:vex_mul_slice
  opt_clean
  yosys rename trona_vex $side
  design -stash $side
}

# miter of the two, clocked and reset by the frame
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x gold gate miter
read_verilog -formal scripts/first_beat_miter_frame.v
hierarchy -top first_beat_miter_frame
yosys proc
flatten
opt_clean

# every register from zero, then the clock as logic of the frame's tick
setundef -init -zero
clk2fflogic
setundef -undriven -expose
opt -fast
stat
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit $out_dir/miter.aig
