#!/usr/bin/env python3
"""Black-box stub of the variant core"""
import argparse
import os
import re
import sys


def header(text, module):
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not match:
        raise ValueError(f"module {module} not found")
    position = match.end()
    groups = 0
    depth = 0
    # take the parameter list and the port list, each a balanced group
    while position < len(text):
        character = text[position]
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                groups += 1
                rest = text[position + 1:].lstrip()
                if not rest.startswith("("):
                    if not rest.startswith(";"):
                        raise ValueError(f"module {module} header does not end with ';'")
                    return text[match.start():position + 1] + ";"
        position += 1
    raise ValueError(f"module {module} header is not closed")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser(description="write a port-only black box of a module")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", default="core_top")
    args = parser.parse_args()
    try:
        with open(args.source) as f:
            text = strip_comments(f.read())
        stub = header(text, args.module)
    except (OSError, ValueError) as error:
        sys.exit(f"core_stub: {error}")
    # List the parameters, which synthesis of the shell strips from the instance
    parameters = re.findall(r"\bparameter\s+(?:\w+\s+)*?(\w+)\s*=", stub)
    text = f"// Black box of {args.module}, written by flow/core_stub.py from {args.source}\n" + \
        f"// parameters: {' '.join(parameters)}\n\n" + \
        "(* blackbox *)\n" + stub + "\nendmodule\n"

    # Leave an unchanged stub alone and replace a changed one in one step, so a parallel build never reads half a file
    if os.path.exists(args.output) and open(args.output).read() == text:
        print(f"core_stub: {args.output} is unchanged")
        return
    temporary = f"{args.output}.{os.getpid()}"
    with open(temporary, "w") as f:
        f.write(text)
    os.replace(temporary, args.output)
    print(f"core_stub: wrote {args.output} from {args.source}")


if __name__ == "__main__":
    main()
