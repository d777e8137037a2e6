# Scan chains of tree_verifier_v2 in the order of the clock tree
#
# The shared restitching takes every scan flop under the clock tree, and the
# spare flops hang on its leaves, so here a spare flop is no chain flop.

source $repo_dir/flow/scan_order.tcl

proc scan_order::is_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}
