kind = "block"
kit = "asap7"

# The two budgets that the ECO tightens bind ahead of the locked limits, and every
# other limit of the locked file applies unchanged.
[[timing.port]]
name = ["credit_return*"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["sector_valid", "sector_index*", "sector_data*"]
modes = ["func"]
output_ns = [0.0, 0.560]
