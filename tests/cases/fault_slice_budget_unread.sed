# ================================================================
# fault_slice_budget_unread.sed  False path added to the read data
# ================================================================
/^set_output_delay .* -max .*\$config_outputs$/a\
set_false_path -to $config_outputs
