# ============================================================================
# __main__.py  expected flits and counters for a stimulus trace
# ============================================================================

import argparse
import sys

from .engine import COUNTERS, DATA, MAC, Engine, Flit

KIND_NAMES = {DATA: "data", MAC: "mac"}


def run(lines, output):
    engine = Engine()

    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command, arguments = words[0], words[1:]

        try:
            if command == "enable":
                engine.set_enable(int(arguments[0]))
            elif command == "route":
                tag, enable, stream = (int(word, 0) for word in arguments)
                engine.write_route(tag, enable, stream)
            elif command == "key":
                stream = None if arguments[0] == "ingress" else int(arguments[0])
                engine.load_key(bytes.fromhex(arguments[1]), stream)
            elif command == "keystart":
                engine.start_key_load(None if arguments[0] == "ingress" else int(arguments[0]))
            elif command == "switch":
                engine.request_switch(int(arguments[0]))
            elif command == "flit":
                cycle = int(arguments[arguments.index("cycle") + 1]) if "cycle" in arguments else None
                flit = Flit.unpack(int(arguments[0], 16))
                engine.receive(flit, cycle, output_drop="drop" in arguments)
            else:
                raise ValueError(f"unknown command {command}")
        except (ValueError, IndexError) as error:
            raise SystemExit(f"line {number}: {error}")

    for sent in engine.outputs:
        name = KIND_NAMES.get(sent.flit.kind, "keyswitch")
        print(f"{name:<9} {sent.stream} {sent.flit.pack():0136x}", file=output)
    for name in COUNTERS:
        print(f"{name:<16} {engine.counters[name]}", file=output)


def main():
    parser = argparse.ArgumentParser(prog="ide_model",
                                     description="Expected Surigao-IDE output for a stimulus trace.")
    parser.add_argument("trace", type=argparse.FileType("r"), help="trace file, - for standard input")
    arguments = parser.parse_args()
    run(arguments.trace, sys.stdout)


if __name__ == "__main__":
    main()
