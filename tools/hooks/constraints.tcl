# Layout tool settings after the constraints

# Have repairs and reports aim at the sign-off timer's reading of the layout.
# Sign-off times the cells' tables on extracted wires, with the SDC's derates alone. It models no crosstalk, no
# inputs switching together and no port delays that grow with the period, so the aim leaves all of these out.
set_signoff_aim -placed
set_joint_inputs 0
