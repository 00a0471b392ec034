# A budget of 20 ps, below what any scan-enable tree can reach
# Expect: over the budget

set budget_ps 20
