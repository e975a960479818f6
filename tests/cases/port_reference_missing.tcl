# the flat session's port references from effective constraints that have none for scan_clk: must stop
source scripts/signoff/port_reference.tcl
set references [svu_port_references tests/cases/effective_no_reference.sdc]
svu_sdc_with_references constraints/svu_top.shift.sdc $references $::env(SVU_CASE_OUT)
puts "port_reference_missing: no error"
