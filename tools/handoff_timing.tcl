# Timing settings of the hand-off views

# Time the inputs of a gate that share one net one by one, as the sign-off's
# timer does. laypnr times them as switching together by default, which put
# 16.5 ps (17.3 ps derated) on the AO332x1 whose A2 and A3 share a net behind
# host_rdata_ready, and made that port's setup arc in the slow views 17.9 ps
# larger than the block's own path.
set_joint_inputs 0
puts "Hand-off: inputs of a gate on one net timed one by one"
