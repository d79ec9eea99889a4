# ----------------------------------------------------------------------------
# rebind_queue_equiv.sby : unbounded proof of the mask queue change
# ----------------------------------------------------------------------------

# Steps are half clock periods (multiclock), so depth 12 is six cycles. The
# invariants in the harness make the outputs provable by induction.
[options]
mode prove
multiclock on
depth 12
timeout 300

[engines]
smtbmc yices

[script]
read_verilog -formal -sv icg_model.v
read_verilog -formal -sv dhr_clock_gate.v
read_verilog -formal -sv dhr_rebind_leave_edge.v
read_verilog -formal -sv dhr_rebind.v
read_verilog -formal -sv rebind_queue_equiv.sv
prep -top rebind_queue_equiv
tcl register_probes.tcl

[files]
$EQUIV_FORMAL/icg_model.v
$EQUIV_FORMAL/dhr_rebind_leave_edge.v
$EQUIV_FORMAL/rebind_queue_equiv.sv
$EQUIV_FORMAL/register_probes.tcl
$EQUIV_RTL/dhr_clock_gate.v
$EQUIV_RTL/dhr_rebind.v
