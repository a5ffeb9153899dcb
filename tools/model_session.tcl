# Router settings of the Liberty model session, sourced by flow/views_model.tcl after the constraints

# Time the inputs of a gate that carry one signal one by one, as sign-off and the read-back do. By
# default the router lets them switch together, and an o22ai with both polarities of one net on its
# inputs then reads an early edge some 30 ps faster, which the model's hold arcs keep.
set_joint_inputs 0
