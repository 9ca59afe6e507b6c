# ================================================================
# fault_budget_view_missing.sed  Register read data budgets removed
# ================================================================
/\$config_outputs$/d
