# ================================================================
# fault_slice_budget_cold.sed  Exchange input budget cut to 2.85 ns
# ================================================================
s/^\(set_input_delay {\*}\$outside -max\) \+[0-9.]\+ \+\(\$exchange_inputs\)$/\1 2.85 \2/
