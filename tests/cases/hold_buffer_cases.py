#!/usr/bin/env python3
"""Writes small DEFs for the hold buffer count.

Each DEF has COUNT components named as the hold repair names its buffers (hold followed by a
number), some spread over two lines as the router writes them, beside logic cells whose names hold
the word elsewhere (u_ctrl.u_axi.relock_hold_q) and fill cells. '--declared' gives the count that
the COMPONENTS header states (the true count when left out), and '--no-components' leaves the
section out.
"""
import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--declared", type=int)
    parser.add_argument("--no-components", action="store_true")
    args = parser.parse_args()

    lines = []
    for number in range(args.count):
        name = f"hold{10000 + number}"
        if number % 7 == 0:
            lines.append(f"    - {name} HB2xp67_ASAP7_75t_R + SOURCE TIMING\n      + PLACED ( {54 * number} 1080 ) N ;")
        else:
            lines.append(f"    - {name} BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( {54 * number} 0 ) N ;")
    for number in range(5):
        lines.append(f"    - u_ctrl.u_axi.relock_hold_q\\[{number}\\] DFFHQNx1_ASAP7_75t_R + PLACED ( {216 * number} 2160 ) N ;")
        lines.append(f"    - FILLER_0_{number} FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( {216 * number} 3240 ) N ;")
    declared = len(lines) if args.declared is None else args.declared

    with open(args.def_file, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN hold_buffer_case ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 10000 ) ;\n")
        if not args.no_components:
            out.write(f"COMPONENTS {declared} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\n")
        out.write("END DESIGN\n")


if __name__ == "__main__":
    main()
