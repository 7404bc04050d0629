source flow/fpr_slice/setup.tcl

# A supply layer among the signal layers, and table pairs facing away from their gap
set signal_layers {M2 M7}
set table_pair_orientations {R0 MY}
