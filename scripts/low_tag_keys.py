#!/usr/bin/env python3
"""Flows whose mixed keys agree in bits 77:0 with those of a given flow."""
import argparse
import ipaddress
import random
import sys

WIDTH = 117
MASK = (1 << WIDTH) - 1
SHIFTS = [(">>", 32), ("<<", 19), (">>", 25), ("<<", 8), (">>", 36)]
RANGES = {"vlan": (105, 116), "high": (78, 104), "any": (78, 116)}


def spread(vlan):
    product, term = 0, vlan
    for position in range(12):
        if 2345 >> position & 1:
            product ^= term
        term = ((term << 1) & 0xFFF) ^ (0x053 if term & 0x800 else 0)
    return product


def step(value, direction, shift):
    return value ^ ((value << shift) & MASK if direction == "<<" else value >> shift)


def mix(key):
    value = key ^ spread(key >> 105 & 0xFFF)
    for direction, shift in SHIFTS:
        value = step(value, direction, shift)
    return value


# a shift step is undone by the same step at one, two, four... times its shift
def unmix(value):
    for direction, shift in reversed(SHIFTS):
        while shift < WIDTH:
            value = step(value, direction, shift)
            shift *= 2
    return value ^ spread(value >> 105 & 0xFFF)


def endpoint(address, port):
    return int(ipaddress.IPv4Address(address)) << 16 | port


def make_key(source, destination, vlan, link):
    lower, higher = (source, destination) if source <= destination else (destination, source)
    return ((higher & 0xFFFF) | (lower & 0xFFFF) << 16 | (higher >> 16) << 32 | (lower >> 16) << 64
            | 6 << 96 | link << 104 | vlan << 105)


def endpoints(key):
    higher = (key >> 32 & 0xFFFFFFFF) << 16 | (key & 0xFFFF)
    lower = (key >> 64 & 0xFFFFFFFF) << 16 | (key >> 16 & 0xFFFF)
    return lower, higher


def plain(value):
    address, port = ipaddress.IPv4Address(value >> 16), value & 0xFFFF
    return port != 0 and not (address.is_multicast or address.is_reserved or address.is_unspecified
                              or address.is_loopback or int(address) >> 24 == 0)


# mixed differences inside the range whose unmixed image leaves the
# protocol, the link and, for "high", the VLAN ID as they are
def differences(first, last, keep_vlan):
    fixed = ((1 << 9) - 1) << 96
    if keep_vlan:
        fixed |= 0xFFF << 105
    pivots, kernel = {}, []
    for bit in range(first, last + 1):
        image, combination = unmix(1 << bit) & fixed, 1 << bit
        while image and image.bit_length() in pivots:
            pivot_image, pivot_combination = pivots[image.bit_length()]
            image, combination = image ^ pivot_image, combination ^ pivot_combination
        if image:
            pivots[image.bit_length()] = (image, combination)
        else:
            kernel.append(combination)
    return kernel


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=sorted(RANGES), help="mixed bits that may differ: vlan 116:105, high 104:78, "
                    "any 116:78 (high also keeps the VLAN ID)")
parser.add_argument("source_address")
parser.add_argument("source_port", type=int)
parser.add_argument("destination_address")
parser.add_argument("destination_port", type=int)
parser.add_argument("--vlan", type=int, default=0, help="VLAN ID of the given flow, 0 for untagged")
parser.add_argument("--link", type=int, default=0)
parser.add_argument("--count", type=int, default=2, help="flows printed, the given one first")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--name", default="key")
arguments = parser.parse_args()

check_generator = random.Random(0)
for trial in range(1000):
    value = check_generator.getrandbits(WIDTH)
    if mix(unmix(value)) != value or unmix(mix(value)) != value:
        sys.exit("mix and its inverse disagree")

source = endpoint(arguments.source_address, arguments.source_port)
destination = endpoint(arguments.destination_address, arguments.destination_port)
source_lower = source <= destination
base = make_key(source, destination, arguments.vlan, arguments.link)
mixed = mix(base)
first, last = RANGES[arguments.mode]
kernel = differences(first, last, arguments.mode == "high")
if not kernel:
    sys.exit(f"no mixed difference in bits {last}:{first} keeps the protocol and link")

generator = random.Random(arguments.seed)
keys, seen = [base], {mixed}
for attempt in range(100000):
    if len(keys) == arguments.count:
        break
    difference = 0
    for vector in kernel:
        if generator.getrandbits(1):
            difference ^= vector
    candidate = mixed ^ difference
    key = unmix(candidate)
    lower, higher = endpoints(key)
    vlan = key >> 105
    if candidate in seen or lower > higher or not (plain(lower) and plain(higher)):
        continue
    if arguments.mode != "high" and not 1 <= vlan <= 4094:
        continue
    keys.append(key)
    seen.add(candidate)
if len(keys) < arguments.count:
    sys.exit(f"found {len(keys)} of {arguments.count} flows")

print(f"# mixed bits {last}:{first} free, {len(kernel)} of them independent with protocol and link kept")
for index, key in enumerate(keys):
    lower, higher = endpoints(key)
    client, server = (lower, higher) if source_lower else (higher, lower)
    vlan = key >> 105
    text = [f"{arguments.name}{index}"]
    for point in (client, server):
        text += [str(ipaddress.IPv4Address(point >> 16)), str(point & 0xFFFF)]
    if vlan:
        text.append(f"vlan={vlan}")
    check = make_key(client, server, vlan, arguments.link)
    assert check == key and (mix(check) ^ mixed) & ((1 << 78) - 1) == 0
    assert (mix(check) ^ mixed) >> first << first == mix(check) ^ mixed
    print(f"# mixed {mix(key):030x}, set {mix(key) & 0x7FFF:04x}, hot index {mix(key) & 0xFFF:03x}")
    print("flow " + " ".join(text))
