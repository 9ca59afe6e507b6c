# ================================================================
# fault_duty_bound.sed  Top SDC with a high phase of 25%
# ================================================================
s/^set duty_margin \[expr {0\.05 \* \$clk_period}\]$/set duty_margin [expr {0.25 * $clk_period}]/
