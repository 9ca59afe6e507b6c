# ================================================================
# fault_slice_budget_over.sed  Exchange output budget cut to 0.2 ns
# ================================================================
s/^\(set_output_delay .* -max\) \+[0-9.]\+ \+\(\$exchange_outputs\)$/\1 0.2 \2/
