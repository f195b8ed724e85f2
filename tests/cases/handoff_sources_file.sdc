source clock_budget.tcl
