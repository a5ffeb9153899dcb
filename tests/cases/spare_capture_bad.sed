s/\.D(spare_30_low)/.D(spare_30_high)/
s/\.RESET_B(spare_13_high)/.RESET_B(spare_13_low)/
