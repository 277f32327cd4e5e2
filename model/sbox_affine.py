# S-box affine maps around the composite-field inverter

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ciphers import aes, camellia, sm4  # noqa: E402

NIBBLE_POLY = 0x13
SBOX_KINDS = ("AES", "AES_INV", "SM4", "CAM1", "CAM2", "CAM3", "CAM4")

# Kinds that share one input or output map in the RTL
INPUT_GROUPS = {"AES": ["AES"], "AES_INV": ["AES_INV"], "SM4": ["SM4"],
                "CAMELLIA": ["CAM1", "CAM2", "CAM3"], "CAM4": ["CAM4"]}
OUTPUT_GROUPS = {"AES": ["AES"], "AES_INV": ["AES_INV"], "SM4": ["SM4"],
                 "CAMELLIA": ["CAM1", "CAM4"], "CAM2": ["CAM2"], "CAM3": ["CAM3"]}


def nibble_multiply(a, b):
    product = 0
    for i in range(4):
        if (b >> i) & 1:
            product ^= a << i
    for i in (6, 5, 4):
        if (product >> i) & 1:
            product ^= NIBBLE_POLY << (i - 4)
    return product


def nibble_inverse(a):
    for b in range(16):
        if nibble_multiply(a, b) == 1:
            return b
    return 0


def first_norm_constant():
    # Take the smallest lambda for which y^2 + y + lambda has no root in GF(16)
    for candidate in range(1, 16):
        roots = [y for y in range(16) if nibble_multiply(y, y) ^ y ^ candidate == 0]
        if not roots:
            return candidate
    raise ValueError("no irreducible y^2 + y + lambda")


NORM_CONSTANT = first_norm_constant()


def composite_inverse(a):
    high = a >> 4
    low = a & 15

    # Form the norm high^2 lambda + high low + low^2
    norm = nibble_multiply(nibble_multiply(high, high), NORM_CONSTANT)
    norm ^= nibble_multiply(high, low)
    norm ^= nibble_multiply(low, low)

    # Multiply the conjugate by the inverted norm
    norm_inverse = nibble_inverse(norm)
    out_high = nibble_multiply(high, norm_inverse)
    out_low = nibble_multiply(high ^ low, norm_inverse)
    return (out_high << 4) | out_low


INVERSE = [composite_inverse(a) for a in range(256)]


def parity(value):
    return bin(value).count("1") & 1


def apply_rows(rows, value):
    return sum(parity(rows[i] & value) << i for i in range(8))


def rows_from_images(images):
    """Rows of the linear map whose image of bit j is images[j]."""
    return [sum(((images[j] >> i) & 1) << j for j in range(8)) for i in range(8)]


def invert_rows(rows):
    images = [0] * 8
    table = {apply_rows(rows, x): x for x in range(256)}
    if len(table) != 256:
        raise ValueError("singular matrix")
    for j in range(8):
        images[j] = table[1 << j]
    return rows_from_images(images)


def compose_rows(outer, inner):
    images = [apply_rows(outer, apply_rows(inner, 1 << j)) for j in range(8)]
    return rows_from_images(images)


def rotate_left(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 255


def rotation_rows(amount):
    return rows_from_images([rotate_left(1 << j, amount) for j in range(8)])


class PartialLinear:
    """A linear map known on a subspace, closed under XOR."""

    def __init__(self):
        self.images = {0: 0}

    def add(self, x, y):
        if x in self.images:
            return self.images[x] == y
        for known_x, known_y in list(self.images.items()):
            self.images[known_x ^ x] = known_y ^ y
        return True


def find_linear_pairs(table, table_inverse):
    """All linear (A, B) with table(x) = B(inverse(A(x))), with A(1) = 1."""
    pairs = []
    for guess in range(2, 256):
        a_map = PartialLinear()
        b_map = PartialLinear()
        a_map.add(1, 1)
        consistent = a_map.add(2, guess)
        a_done = set()
        b_done = set()

        # Propagate A to B and back until both are complete or disagree
        while consistent and (len(a_done) < len(a_map.images) or len(b_done) < len(b_map.images)):
            for x in [x for x in a_map.images if x not in a_done]:
                a_done.add(x)
                consistent = b_map.add(INVERSE[a_map.images[x]], table[x])
                if not consistent:
                    break
            if not consistent:
                break
            for y in [y for y in b_map.images if y not in b_done]:
                b_done.add(y)
                consistent = a_map.add(table_inverse[b_map.images[y]], INVERSE[y])
                if not consistent:
                    break
        if not consistent or len(a_map.images) < 256 or len(b_map.images) < 256:
            continue
        a_rows = rows_from_images([a_map.images[1 << j] for j in range(8)])
        b_rows = rows_from_images([b_map.images[1 << j] for j in range(8)])
        pairs.append((a_rows, b_rows))
    return pairs


def inverse_input_point(table):
    """The input that the S-box maps to the inverter's zero.

    Every difference row of an inverse-like table has one output difference
    with four solutions, and all those solution sets share this point.
    """
    common = set(range(256))
    for difference in range(1, 256):
        counts = {}
        for x in range(256):
            counts.setdefault(table[x] ^ table[x ^ difference], []).append(x)
        fours = [xs for xs in counts.values() if len(xs) == 4]
        if len(fours) != 1:
            raise ValueError("table is not affine equivalent to inversion")
        common &= set(fours[0])
    if len(common) != 1:
        raise ValueError("no unique zero point")
    return common.pop()


def xor_cost(rows):
    return sum(max(bin(row).count("1") - 1, 0) for row in rows)


def decompose(table):
    """Affine maps (in_rows, in_const, out_rows, out_const) of one S-box."""
    zero_point = inverse_input_point(table)
    out_const = table[zero_point]
    shifted = [table[x ^ zero_point] ^ out_const for x in range(256)]
    shifted_inverse = [0] * 256
    for x, y in enumerate(shifted):
        shifted_inverse[y] = x
    pairs = find_linear_pairs(shifted, shifted_inverse)
    if not pairs:
        raise ValueError("no linear equivalence found")

    # Keep the cheapest pair by XOR count, then by depth
    def cost(pair):
        rows = pair[0] + pair[1]
        return (xor_cost(rows), max(bin(row).count("1") for row in rows))

    in_rows, out_rows = min(pairs, key=cost)
    in_const = apply_rows(in_rows, zero_point)
    return in_rows, in_const, out_rows, out_const


def evaluate(maps, x):
    in_rows, in_const, out_rows, out_const = maps
    return apply_rows(out_rows, INVERSE[apply_rows(in_rows, x) ^ in_const]) ^ out_const


def derive_all():
    aes_maps = decompose(aes.SBOX)
    in_rows, in_const, out_rows, out_const = aes_maps

    # Invert the AES maps for the inverse S-box, since the inverter is an involution
    inverse_in = invert_rows(out_rows)
    inverse_out = invert_rows(in_rows)
    aes_inverse_maps = (inverse_in, apply_rows(inverse_in, out_const),
                        inverse_out, apply_rows(inverse_out, in_const))

    # Fold the Camellia rotations into the s1 maps
    s1_maps = decompose(camellia.SBOX1)
    s1_in, s1_in_const, s1_out, s1_out_const = s1_maps
    left = rotation_rows(1)
    right = rotation_rows(7)
    s2_maps = (s1_in, s1_in_const, compose_rows(left, s1_out), rotate_left(s1_out_const, 1))
    s3_maps = (s1_in, s1_in_const, compose_rows(right, s1_out), rotate_left(s1_out_const, 7))
    s4_maps = (compose_rows(s1_in, left), s1_in_const, s1_out, s1_out_const)

    return {
        "AES": aes_maps,
        "AES_INV": aes_inverse_maps,
        "SM4": decompose(sm4.SBOX),
        "CAM1": s1_maps,
        "CAM2": s2_maps,
        "CAM3": s3_maps,
        "CAM4": s4_maps,
    }


def reference_tables():
    return {
        "AES": list(aes.SBOX),
        "AES_INV": list(aes.INV_SBOX),
        "SM4": list(sm4.SBOX),
        "CAM1": [camellia.s1(x) for x in range(256)],
        "CAM2": [camellia.s2(x) for x in range(256)],
        "CAM3": [camellia.s3(x) for x in range(256)],
        "CAM4": [camellia.s4(x) for x in range(256)],
    }


def main():
    print(f"composite field: GF(16) polynomial 0x{NIBBLE_POLY:02x}, lambda 0x{NORM_CONSTANT:x}")
    maps = derive_all()
    tables = reference_tables()
    failures = 0
    for kind in SBOX_KINDS:
        mismatches = sum(evaluate(maps[kind], x) != tables[kind][x] for x in range(256))
        status = "ok" if mismatches == 0 else f"FAIL ({mismatches} mismatches)"
        print(f"check {kind:8s} against its table: {status}")
        failures += mismatches != 0
    if failures:
        print("sbox_affine: FAIL")
        return 1

    # Print each distinct map once, row 7 first as the RTL lists them
    for side, groups, rows_index in (("IN", INPUT_GROUPS, 0), ("OUT", OUTPUT_GROUPS, 2)):
        for name, kinds in groups.items():
            distinct = {(tuple(maps[kind][rows_index]), maps[kind][rows_index + 1]) for kind in kinds}
            if len(distinct) != 1:
                print(f"sbox_affine: FAIL ({side} map of {name} differs between {kinds})")
                return 1
            rows, constant = distinct.pop()
            text = ", ".join(f"8'h{row:02x}" for row in reversed(rows))
            print(f"localparam logic [7:0][7:0] {name}_{side}_ROWS = '{{{text}}};")
            print(f"localparam logic [7:0] {name}_{side}_CONST = 8'h{constant:02x};")
    print("sbox_affine: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
