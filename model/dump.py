import argparse
import os
import sys

from .channel import CELLS, SUBCARRIERS
from .niamey_model import channel_cpi
from .reference import symbols, to_unsigned


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="write the internal values of one channel and CPI of a case")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("channel", type=int)
    parser.add_argument("cpi", type=int)
    parser.add_argument("--out", default="build/model/dump")
    args = parser.parse_args()

    config = read_hex(os.path.join(args.case, "config.hex"))
    pwr_shift, load = config[0], config[1 + args.channel]
    first = CELLS * args.cpi
    txref = read_hex(os.path.join(args.case, "txref.hex"))[first:first + CELLS]
    words = read_hex(os.path.join(args.case, f"cell{args.channel}.hex"))[first:first + CELLS]
    if len(txref) != CELLS or len(words) != CELLS:
        print(f"dump: the case has no CPI {args.cpi}", file=sys.stderr)
        return 1
    cells = [(word >> 32, word & 0xFFFFFFFF) for word in words]
    result = channel_cpi(cells, symbols(txref, pwr_shift), load)

    folder = os.path.join(args.out, f"{os.path.basename(os.path.normpath(args.case))}_c{args.channel}_cpi{args.cpi}")
    os.makedirs(folder, exist_ok=True)
    files = {
        "z.hex": [f"{to_unsigned(q, 16) << 16 | to_unsigned(i, 16):08x}" for i, q in result["grid"]],
        "code.hex": [f"{code:02x}" for code in result["codes"]],
        "table.hex": [f"{to_unsigned(h3[1], 16) << 48 | to_unsigned(h3[0], 16) << 32 | to_unsigned(h1[1], 16) << 16 | to_unsigned(h1[0], 16):016x}"
                      for h1, h3 in zip(result["h1"], result["h3"])],
    }
    stats = result["stats"]
    files["stats.txt"] = ["k S0.I S0.Q S1.I S1.Q Q0 Q1 Q2"] + [
        f"{k} {stats['S0'][k][0]} {stats['S0'][k][1]} {stats['S1'][k][0]} {stats['S1'][k][1]} "
        f"{stats['Q0'][k][0]} {stats['Q1'][k][0]} {stats['Q2'][k][0]}" for k in range(SUBCARRIERS)]
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"dump: {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
