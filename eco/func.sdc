# Functional mode of the ECO revision: the base constraints, then the line and response budgets
# that the move of the mesh stop changes. The port sets and the core clock reference ($core)
# come from the base file.
source constraints/func.sdc

# Line data
set_input_delay {*}$core -max 476 $lin_in
set_output_delay {*}$core -max 476 $lin_out

# Response
set_output_delay {*}$core -max 495 $rsp_out
set_input_delay {*}$core -max 495 $rsp_in
