"""Copy a netlist with one output port of the top module turned into an internal wire."""

import argparse
import re
import sys


def strip(text, top, port):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        raise ValueError("module %s not found" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError("port %s not in the header of %s" % (port, top))
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), text)
    if count != 1:
        raise ValueError("expected one output declaration of %s, found %d" % (port, count))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        text = strip(open(arguments.netlist).read(), arguments.top, arguments.port)
    except (OSError, ValueError) as error:
        print("strip_port: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
