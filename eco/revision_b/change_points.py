#!/usr/bin/env python3
"""Registers whose next state revision B changes."""

import argparse
import sys

NIBBLES = 64
FIFO_DEPTH = 5
# Lane data sits above the 23 metadata bits of a FIFO entry and above the
# 16 tag bits of the output register
ENTRY_OFFSET = 23
OUTPUT_OFFSET = 16
# Handshake registers of the APB registers whose reset behaviour changes,
# the read data bit of STATUS.CTRL_PENDING, and the snapshot's clock gate,
# whose enable the core reset now holds low
HANDSHAKE = [
    "u_apb_regs.u_control_request_sync.first_stage$_SDFF_PP0_",
    "u_apb_regs.u_control_request_sync.second_stage$_SDFF_PP0_",
    "u_apb_regs.u_control_ack_sync.first_stage$_SDFF_PP0_",
    "u_apb_regs.u_control_ack_sync.second_stage$_SDFF_PP0_",
    "u_apb_regs.u_counter_request_sync.first_stage$_SDFF_PP0_",
    "u_apb_regs.u_counter_request_sync.second_stage$_SDFF_PP0_",
    "u_apb_regs.u_counter_ack_sync.first_stage$_SDFF_PP0_",
    "u_apb_regs.u_counter_ack_sync.second_stage$_SDFF_PP0_",
    "u_apb_regs.control_ack$_SDFF_PP0_",
    "u_apb_regs.counter_ack$_SDFF_PP0_",
    "u_apb_regs.counter_request$_SDFFE_PP0P_",
    "u_apb_regs.u_read_data.q[0]$_SDFF_PP0_",
    "u_apb_regs.u_snapshot.g_plain.u_gate.u_icg",
]
HEADER = ("# Registers whose next state revision B changes: bit 0 of each lane nibble,\n"
          "# the handshake registers, CTRL_PENDING's read data bit and the snapshot's clock gate")


def change_points():
    points = []
    for nibble in range(NIBBLES):
        bit = 4 * nibble
        for entry in range(FIFO_DEPTH):
            points.append(f"u_dec_port.g_fifo[{entry}].u_entry.q[{ENTRY_OFFSET + bit}]$_DFF_P_")
        points.append(f"u_dec_port.u_output.q[{OUTPUT_OFFSET + bit}]$_DFF_P_")
    return points + HANDSHAKE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="list to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="fail if the list differs from the rule")
    arguments = parser.parse_args()

    text = "\n".join([HEADER] + change_points()) + "\n"
    if arguments.check:
        try:
            with open(arguments.list) as source:
                current = source.read()
        except OSError as error:
            sys.exit(f"change_points: cannot read {arguments.list}: {error.strerror}")
        if current != text:
            sys.exit(f"change_points: {arguments.list} is not what the rule gives; write it again")
        print(f"change_points: {arguments.list} holds the {len(change_points())} registers of the rule")
        return

    with open(arguments.list, "w") as target:
        target.write(text)
    print(f"change_points: {arguments.list} with {len(change_points())} registers")


if __name__ == "__main__":
    main()
