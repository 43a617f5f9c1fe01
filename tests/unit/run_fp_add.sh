#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/rtl_a/fp_add
mkdir -p "$build"

# Vectors from the reference model, with a fixed seed
python3 - "$build/vectors.hex" <<'EOF'
import random
import sys

sys.path.insert(0, "model")
import hge_model as model

random.seed(20240611)
pairs = []


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# Special classes against each other
classes = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
           0x80800000, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
           0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x00FFFFFF,
           0x01000000, 0x81000000, 0x4B800000, 0xCB800000, 0x33800000, 0xB3800000]
for a in classes:
    for b in classes:
        pairs.append((1, a, b))

# Exact cancellation and near cancellation at every distance up to 2
for _ in range(20000):
    exponent = random.choice([1, 2, 3, 24, 25, 126, 127, 128, 253, 254, random.randint(1, 254)])
    a = fp32(random.getrandbits(1), exponent, random.getrandbits(23))
    other = max(1, min(254, exponent - random.randint(0, 2)))
    fraction = a & 0x7FFFFF
    if random.random() < 0.5:
        fraction = (fraction + random.randint(-3, 3)) & 0x7FFFFF
    else:
        fraction = random.getrandbits(23)
    b = fp32(1 - (a >> 31), other, fraction)
    pairs.append((1, a, b))

# Ties and carries in rounding at distances 1 to 30
for _ in range(40000):
    exponent = random.randint(1, 254)
    distance = random.randint(1, 30)
    other = exponent - distance
    if other < 1:
        continue
    upper = random.choice([0x7FFFFF, 0x7FFFFE, 0x000000, 0x000001, random.getrandbits(23)])
    low_bits = random.choice([0, 1 << min(distance - 1, 22), (1 << min(distance, 23)) - 1,
                              random.getrandbits(23)])
    a = fp32(random.getrandbits(1), exponent, upper)
    b = fp32(random.getrandbits(1), other, low_bits & 0x7FFFFF)
    pairs.append((1, a, b))

# Overflow and underflow edges
for _ in range(20000):
    exponent = random.choice([1, 2, 253, 254])
    a = fp32(random.getrandbits(1), exponent, random.getrandbits(23))
    b = fp32(random.getrandbits(1), max(1, exponent - random.randint(0, 3)), random.getrandbits(23))
    pairs.append((1, a, b))

# Random normals with close exponents, and random words
for _ in range(150000):
    exponent = random.randint(1, 254)
    a = fp32(random.getrandbits(1), exponent, random.getrandbits(23))
    other = min(254, max(1, exponent + random.randint(-27, 27)))
    b = fp32(random.getrandbits(1), other, random.getrandbits(23))
    pairs.append((1, a, b))
for _ in range(150000):
    pairs.append((1, random.getrandbits(32), random.getrandbits(32)))

# Addends that the lanes produce, BF16 widened
for _ in range(50000):
    pairs.append((1, random.getrandbits(16) << 16, random.getrandbits(16) << 16))

# INT32
for _ in range(50000):
    pairs.append((0, random.getrandbits(32), random.getrandbits(32)))
for a in [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]:
    for b in [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]:
        pairs.append((0, a, b))

# Both operand orders
pairs += [(fmt, b, a) for fmt, a, b in pairs]

with open(sys.argv[1], "w") as out:
    for fmt, a, b in pairs:
        out.write(f"{fmt:01x}{a:08x}{b:08x}{model.add(fmt, a, b):08x}\n")
print(f"{len(pairs)} vectors")
EOF

# The copy and join adders leave the middle register's clock unused.
verilator --binary -j 4 -Wall -Wno-UNUSEDSIGNAL --top-module fp_add_tb -Mdir "$build/obj" \
  rtl/hge_fp_add.sv tests/unit/fp_add_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "FP_ADD FAIL build"; exit 1; }

timeout 300 "$build/obj/Vfp_add_tb" +vectors="$build/vectors.hex" | tee "$build/run.log"
test "$(grep "^FP_ADD" "$build/run.log" | tail -n 1 | cut -d' ' -f1-2)" = "FP_ADD PASS"
