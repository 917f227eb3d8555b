#!/usr/bin/env python3
"""Drive the unused address bits of shallow distributed RAMs from used ones.

usage: dram_address.py IN.json OUT.json

Synthesis maps a memory of 2, 4 or 8 words to TRELLIS_DPR16X4 and ties
the address bits it does not need to a constant, on the read and the
write port alike. nextpnr routes every such pin from one constant LUT
for the whole device, about 9,600 pins in this design. Each constant
bit k is replaced, on both ports, by a used bit of the same port at a
position fixed by k. Both ports then map a word to the same one of the
16 locations, and distinct words to distinct locations, so the memory
holds exactly what it held before. INITVAL is moved with the words.

The script fails when a cell ties different bits on its two ports, or
ties them to different values, which the rewrite would not preserve.
"""
import json
import sys


def fail(message):
    print("dram_address: FAIL: " + message)
    sys.exit(1)


def new_address(address, constant, used):
    # the location that the rewritten ports give to one original word
    bits = [(address >> bit) & 1 for bit in range(4)]
    for bit in constant:
        bits[bit] = bits[used[bit % len(used)]]
    return sum(value << bit for bit, value in enumerate(bits))


def main():
    if len(sys.argv) != 3:
        fail("usage: dram_address.py IN.json OUT.json")
    with open(sys.argv[1]) as f:
        design = json.load(f)

    rewritten = pins = 0
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "TRELLIS_DPR16X4":
                continue
            read, write = cell["connections"]["RAD"], cell["connections"]["WAD"]
            constant = [bit for bit in range(4) if isinstance(read[bit], str)]
            if constant != [bit for bit in range(4) if isinstance(write[bit], str)]:
                fail("%s: the read and write ports tie different address bits" % name)
            if not constant:
                continue
            if any(read[bit] != write[bit] for bit in constant):
                fail("%s: the two ports tie an address bit to different values" % name)
            used = [bit for bit in range(4) if bit not in constant]
            if not used:
                continue

            # words move from their old to their new location
            init = cell["parameters"].get("INITVAL", "x" * 64)
            if len(init) != 64:
                fail("%s: INITVAL is not 64 bits" % name)
            if set(init) - {"x"}:
                words = [init[64 - 4 * (word + 1):64 - 4 * word] for word in range(16)]
                moved = ["0000"] * 16
                fixed = sum(int(read[bit]) << bit for bit in constant)
                for address in range(16):
                    if address & sum(1 << bit for bit in constant) == fixed:
                        moved[new_address(address, constant, used)] = words[address]
                cell["parameters"]["INITVAL"] = "".join(reversed(moved))

            for bit in constant:
                source = used[bit % len(used)]
                read[bit] = read[source]
                write[bit] = write[source]
                pins += 2
            rewritten += 1

    with open(sys.argv[2], "w") as f:
        json.dump(design, f)
    print("dram_address: %d distributed RAMs, %d constant address pins now driven by used bits" % (rewritten, pins))


if __name__ == "__main__":
    main()
