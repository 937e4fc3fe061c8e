#!/usr/bin/env python3
"""Bad patches of the functional ECO stage

Deliberate test inputs, for the stage's failure runs only. The script writes patch
files for release 1.1's final database (start DEF cd0cfeb3a7d8) into the folder given:
  trial.json         a good patch: three registers, two gates and three rewired pins,
                     one of them an SRAM address pin that needs hold cells
  no_room.json       the trial and a chain of 600 sg13g2_buf_16 at one spot, which the
                     free sites within the stage's reach cannot hold
  slow_path.json     a chain of 400 inverters into a register, which no sizing brings
                     within the clock period
  full_net.json      the trial and a new inverter onto whose output nine start registers'
                     inputs are rewired; the stage buffers only the patch's own loads, so
                     the net stays over the fanout limit
  long_net.json      an sg13g2_inv_1 rewired to registers across the die, which it drives
                     beyond its capacitance limit, but with time to spare, so that the
                     timing repair leaves it
  broken_chain.json  the trial and a rewired scan input, which breaks a scan chain
  wrong_start.json   the trial, made for another start database
The logic has no function; each patch only drives one check of the stage.
"""

import copy
import json
import sys

START = {"database": "build/mce/flow/results/ihp-sg13g2/mce/base/6_final.odb", "sha256": "cd0cfeb3a7d8"}

TRIAL = {
    "start": START,
    "patched_netlist": {"path": "", "sha256": ""},
    "nets": ["eco_n1", "eco_n2"],
    "cells": [
        {"name": "eco_g1", "master": "sg13g2_nand2_1",
         "pins": {"A": "u_merge.state_q[1]", "B": "u_merge.sectors_left_q[4]", "Y": "eco_n1"}},
        {"name": "u_merge.trial_q$_DFF_PP0_", "master": "sg13g2_sdfrbpq_1", "register": True,
         "pins": {"D": "eco_n1", "Q": "u_merge.trial_q", "RESET_B": "net10309"},
         "clock_like": "u_merge.state_q[0]$_DFFE_PP0P_"},
        {"name": "eco_g2", "master": "sg13g2_and2_1",
         "pins": {"A": "u_merge.trial_q", "B": "_23782_", "X": "eco_n2"}},
        {"name": "u_merge.trial2_q$_DFF_PP0_", "master": "sg13g2_sdfrbpq_1", "register": True,
         "pins": {"D": "u_merge.state_q[1]", "Q": "u_merge.trial2_q", "RESET_B": "net10309"},
         "clock_like": "u_merge.state_q[0]$_DFFE_PP0P_"},
        {"name": "u_tx_fifo.trial3_q$_DFF_PP0_", "master": "sg13g2_sdfrbpq_1", "register": True,
         "pins": {"D": "u_tx_fifo.read_binary_q[0]", "Q": "u_tx_fifo.trial3_q", "RESET_B": "net9378"},
         "clock_like": "u_tx_fifo.read_binary_q[0]$_DFF_PP0_"},
    ],
    "rewire": [
        {"inst": "u_merge.sectors_left_q[4]$_DFFE_PP0P_", "pin": "D", "net": "eco_n2", "was": "_23782_"},
        {"inst": "u_merge.sectors_left_q[5]$_DFFE_PP0P_", "pin": "D", "net": "u_merge.trial2_q", "was": "_23785_"},
        {"inst": "u_tx_fifo.u_sram_low.u_macro", "pin": "B_ADDR[0]", "net": "u_tx_fifo.trial3_q", "was": "net11112"},
    ],
    "equivalent": {"net10309": ["net10309", "net9546"], "net9378": ["net9378", "net9316"]},
}


def chain(prefix, master, count, source, output_pin):
    """Cells in series from an existing net, each driving the next."""
    nets = [f"{prefix}_{index}" for index in range(count)]
    cells = []
    for index, net in enumerate(nets):
        cells.append({"name": f"{prefix}_cell_{index}", "master": master,
                      "pins": {"A": nets[index - 1] if index else source, output_pin: net}})
    return nets, cells


def patches():
    no_room = copy.deepcopy(TRIAL)
    nets, cells = chain("eco_crowd", "sg13g2_buf_16", 600, "u_merge.state_q[1]", "X")
    no_room["nets"] += nets
    no_room["cells"] += cells

    nets, cells = chain("eco_slow", "sg13g2_inv_1", 400, "u_merge.state_q[1]", "Y")
    slow_path = {"start": START, "patched_netlist": {"path": "", "sha256": ""}, "nets": nets, "cells": cells,
                 "rewire": [{"inst": "u_merge.sectors_left_q[6]$_DFFE_PP0P_", "pin": "D", "net": nets[-1],
                             "was": "_23790_"}]}

    far = [("u_rx_fifo.low_data_q[11]$_DFF_PP0_", "_00281_"),
           ("u_bank0.update_slot_q[5]$_DFFE_PP0P_", "_12569_"),
           ("u_bank1.access_entry_q[27]$_DFFE_PP0P_", "_13756_"),
           ("u_bank3.update_band_q[7]$_DFFE_PP0P_", "_22275_"),
           ("u_sequencer.u_window.first_q[24][2]$_DFFE_PP0P_", "_10422_"),
           ("u_sequencer.u_window.sequence_q[13][1]$_DFFE_PP0P_", "_15846_")]

    near = [("u_merge.crc_q[1]$_DFFE_PP1P_", "_04178_"),
            ("u_merge.crc_q[2]$_DFFE_PP1P_", "_04205_"),
            ("u_merge.crc_q[3]$_DFFE_PP1P_", "_04221_")]
    full_net = copy.deepcopy(TRIAL)
    full_net["nets"].append("eco_fan")
    full_net["cells"].append({"name": "eco_fan_driver", "master": "sg13g2_inv_1",
                              "pins": {"A": "u_merge.state_q[1]", "Y": "eco_fan"}})
    full_net["rewire"] += [{"inst": inst, "pin": "D", "net": "eco_fan", "was": was} for inst, was in far + near]
    long_net = {"start": START, "patched_netlist": {"path": "", "sha256": ""}, "nets": ["eco_far"],
                "cells": [{"name": "eco_far_driver", "master": "sg13g2_inv_1",
                           "pins": {"A": "u_merge.state_q[1]", "Y": "eco_far"}}],
                "rewire": [{"inst": inst, "pin": "D", "net": "eco_far", "was": was} for inst, was in far]}

    broken_chain = copy.deepcopy(TRIAL)
    broken_chain["rewire"].append({"inst": "u_merge.state_q[2]$_DFFE_PP0P_", "pin": "SCD", "net": "eco_n1",
                                   "was": "u_merge.packet_open_q"})

    wrong_start = copy.deepcopy(TRIAL)
    wrong_start["start"] = {"database": START["database"], "sha256": "000000000000"}

    return {"trial": TRIAL, "no_room": no_room, "slow_path": slow_path, "full_net": full_net,
            "long_net": long_net, "broken_chain": broken_chain, "wrong_start": wrong_start}


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: function_eco_patches.py FOLDER")
    for name, patch in patches().items():
        path = f"{sys.argv[1]}/{name}.json"
        with open(path, "w") as file:
            json.dump(patch, file, indent=1)
            file.write("\n")
        print(f"function_eco_patches: wrote {path}, {len(patch['cells'])} cells")
