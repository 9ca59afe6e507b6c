# ================================================================
# fault_slice_budget_missing.sed  Read data hold budget deleted
# ================================================================
/^set_output_delay .* -min .*\$config_outputs$/d
