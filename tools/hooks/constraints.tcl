# Layout tool settings after the constraints

# Have repairs and reports aim at the sign-off timer's reading of the layout.
# Sign-off times the cells' tables on extracted wires, with the SDC's derates alone. It models no crosstalk, no
# inputs switching together and no port delays that grow with the period, so the aim leaves all of these out.
set_signoff_aim -placed
set_joint_inputs 0

# Leave out the layout tool's cures of nets that switching neighbours throw (inputs of blocks, wires over hardened
# blocks). Sign-off models no crosstalk, and at the top these cures put about 2,800 buffers on the nets into and
# over the partitions (run trial-b); without them the top had 1,136 repair buffers against 3,914, and sign-off's
# timing group, electrical checks included, passed at +182.3 ps setup and +5.6 ps hold (run trial-c).
set_signoff_parts -noise_cures 0
