# Oarlock-SWP, ECO revision: the line and response budgets of the revision's port plan
# Listed in signoff/oarlock_eco.toml's include ahead of the limits file, so that these come first among
# the lin_* and rsp_* entries. The sign-off command accepts the order but still passes an SDC below
# these budgets (run S5), so eco/func.sdc carries them and make check-budgets holds the SDC to them.

[[timing.port]]
name = ["lin_*"]
modes = ["func"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]
