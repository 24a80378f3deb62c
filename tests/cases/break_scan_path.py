#!/usr/bin/env python3
import argparse
import re
import sys


def cut(text, instance, pin):
    head = re.search(r"^\s*[A-Za-z_]\w*\s+\\?" + re.escape(instance) + r"\s*\(", text, re.M)
    if head is None:
        raise SystemExit(f"no instance {instance}")
    end = text.index(";", head.end())
    body = text[head.end():end]

    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bus:
        name, bit = bus.group(1), int(bus.group(2))
        match = re.search(r"\.\s*" + re.escape(name) + r"\s*\(\s*\{(.*?)\}\s*\)", body, re.S)
        if match is None:
            raise SystemExit(f"{instance} has no concatenation on {name}")
        elements = [element.strip() for element in match.group(1).split(",")]
        if bit >= len(elements):
            raise SystemExit(f"{instance}.{name} has {len(elements)} bits")
        elements[len(elements) - 1 - bit] = "1'b0"
        body = body[:match.start()] + f".{name}({{{', '.join(elements)}}})" + body[match.end():]
    else:
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body)
        if match is None:
            raise SystemExit(f"{instance} has no pin {pin}")
        body = body[:match.start()] + f".{pin}(1'b0)" + body[match.end():]
    return text[:head.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with scan connections tied low")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cut", action="append", required=True, metavar="INSTANCE:PIN")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    for item in arguments.cut:
        instance, pin = item.rsplit(":", 1)
        text = cut(text, instance, pin)
        print(f"{instance} {pin} tied low")
    open(arguments.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
