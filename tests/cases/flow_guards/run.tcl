# ----------------------------------------------------------------------------
# run.tcl : one flow guard on one planted case
# ----------------------------------------------------------------------------

source flow/common/views.tcl
source flow/common/timing.tcl
source flow/common/guards.tcl
set case_dir tests/cases/flow_guards

switch $env(GUARD_CASE) {
    good {
        read_verilog $case_dir/case.v
        link_design guard_case
        guard_read_sdc $case_dir/good.sdc
        guard_constraints
    }
    unconstrained {
        read_verilog $case_dir/case.v
        link_design guard_case
        guard_read_sdc $case_dir/unconstrained.sdc
        guard_constraints
    }
    empty_match {
        read_verilog $case_dir/case.v
        link_design guard_case
        guard_read_sdc $case_dir/empty_match.sdc
        guard_constraints
    }
    macro_overlap {
        read_def $case_dir/macro_overlap.def
        guard_macros
    }
    supply_open {
        read_def $case_dir/supply_open.def
        guard_supplies {VDD VSS}
    }
}
