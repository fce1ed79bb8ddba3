# Release 2.0, the 1.10 GHz grade: the shift constraints of constraints/shift.sdc with clk's core period at 909 ps.
# Port budgets stay in picoseconds as the specification gives them (doc/plan.rst, The 1.10 GHz grade).
set msd_clk_period 909
source [file join [file dirname [info script]] shift.sdc]
unset msd_clk_period
