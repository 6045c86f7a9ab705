#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True, help="output port of the top, once a port")
    parser.add_argument("--top", default="iau")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.M | re.S)
    if not header:
        sys.exit("error: no module %s in %s" % (args.top, args.netlist))
    ports = [name.strip() for name in header.group(1).split(",")]

    # PORT LIST
    # Each dropped output stays behind as a wire, so that its drivers and the
    # nets named after it are unchanged.
    kept = []
    for port in args.port:
        if port not in ports:
            sys.exit("error: %s is no port of %s" % (port, args.top))
    kept = [name for name in ports if name not in args.port]
    body_start = header.end()
    end = text.find("endmodule", body_start)
    if end < 0:
        sys.exit("error: module %s has no endmodule" % args.top)
    body = text[body_start:end]
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port,
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit("error: %s is not declared as an output of %s" % (port, args.top))

    new_header = "module %s (%s);" % (args.top, ",\n    ".join(kept))
    with open(args.out, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[end:])
    print("dropped %s from %s" % (", ".join(args.port), args.top))


if __name__ == "__main__":
    main()
