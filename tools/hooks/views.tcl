# Layout tool settings for timing views

# Write the views by the plain timer, as the top's sign-off reads them.
set_signoff_aim -off
set_joint_inputs 0
