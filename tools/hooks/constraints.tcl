# Layout tool settings after the constraints

# Have repairs and reports aim at the sign-off timer's reading of the layout.
set_signoff_aim
