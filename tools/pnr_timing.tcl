# Router timing settings

# Time a gate's inputs one by one. By default the router delays a gate whose
# inputs carry one signal as if they switched together, which sign-off's
# timer does not; SRAM write data then read up to 10 ps late.
set_joint_inputs 0
