# ==============================================================================
# stage.py : OpenROAD session shared by the Python stages
# ==============================================================================

import os
import sys

from openroad import Design, Tech

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)


def tcl(command):
    # evalTclString returns an error as its result and carries on, so each
    # command is caught and a failure stops the stage.
    design.evalTclString(f"set stage_command {{{command}}}")
    if design.evalTclString("catch {uplevel #0 $stage_command} stage_message") != "0":
        sys.exit(f"{os.path.basename(sys.argv[0])}: {design.evalTclString('set stage_message')}")
    return design.evalTclString("set stage_message")


def open_design(database=None, netlist=None):
    if database:
        tcl(f"read_db {database}")
    tcl(f"source {FLOW_DIR}/setup.tcl")
    if netlist:
        tcl(f"read_verilog {netlist}")
        tcl("link_design bvsp")
    block = design.getDb().getChip().getBlock()
    return design.getDb(), block
