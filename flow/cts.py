# Tree stage of sao_top: reads the libraries and the placed database, sets the tree builder's
# H-tree leaf size (which has no Tcl option) and runs flow/cts.tcl in the same session.
import os
import sys

from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
tech = Tech()  # kept in a name: a temporary Tech is freed and crashes the next command
design = Design(tech)
design.evalTclString(f"source {flow_dir}/load_corners.tcl; read_db $build_dir/placed.odb; "
                     f"source {flow_dir}/clock_route_settings.tcl; set ::cts_preloaded 1")
leaf_sinks = int(design.evalTclString("set cts_leaf_sinks"))
parms = design.getTritonCts().getParms()
parms.setNumMaxLeafSinks(leaf_sinks)
if parms.getNumMaxLeafSinks() != leaf_sinks:
    sys.exit(f"tree builder leaf size is {parms.getNumMaxLeafSinks()}, not {leaf_sinks}")
print(f"H-tree regions of at most {leaf_sinks} sinks", flush=True)
# An error inside the sourced script does not reach the exit status, so the saved tree tells.
tree_db = os.path.join(design.evalTclString("set build_dir"), "cts_tree.odb")
if os.path.exists(tree_db):
    os.remove(tree_db)
design.evalTclString(f"source {flow_dir}/cts.tcl")
if not os.path.exists(tree_db):
    sys.exit(f"the tree stage wrote no {tree_db}")
