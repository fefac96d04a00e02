# Repairs of the slice top leave crosstalk alone
set_signoff_parts -noise_cures 0
