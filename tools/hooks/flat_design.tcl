# Flat timing goes by the Liberty tables alone, as sign-off does. The router's timer would add its
# multi-input switching term, which gave one copy of the partition 0.44 ns less slack than the other
# three on the same path, where sign-off and OpenSTA agree to within 0.01 ns.
set_joint_inputs 0
