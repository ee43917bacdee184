#!/usr/bin/env python3
"""Cell models for every threshold voltage."""

import argparse
import re

SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+", help="model files of the RVT cells")
    parser.add_argument("--suffixes", nargs="+", default=["_ASAP7_75t_L", "_ASAP7_75t_SL"])
    args = parser.parse_args()

    # Keep the RVT files whole, primitives included, then add each module again under the other names
    block = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
    texts = []
    copies = []
    for path in args.models:
        with open(path) as source:
            text = source.read()
        texts.append(text)
        for match in block.finditer(text):
            if match.group(1).endswith(SUFFIX):
                copies.append(match.group(0))

    with open(args.output, "w") as target:
        for text in texts:
            target.write(text)
            target.write("\n")
        for suffix in args.suffixes:
            target.write("`celldefine\n")
            for module in copies:
                target.write(re.sub(r"^(module\s+\w+)" + SUFFIX, r"\1" + suffix, module, count=1))
                target.write("\n")
            target.write("`endcelldefine\n")
    print(f"cell_models: {len(copies)} modules, {1 + len(args.suffixes)} thresholds, in {args.output}")


if __name__ == "__main__":
    main()
