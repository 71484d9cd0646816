#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class ReadError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


def read_layer_rc(path):
    values = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-corner" in options:
            raise ReadError(f"{path}:{number}: per-corner values are not handled")
        try:
            values[options["-layer"]] = float(options["-capacitance"])
        except (KeyError, ValueError):
            raise ReadError(f"{path}:{number}: no capacitance read from '{line.strip()}'")
    if not values:
        raise ReadError(f"{path}: no set_layer_rc -layer lines")
    return values


def read_spef(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    try:
        spef = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                try:
                    scale = float(words[1]) * C_UNITS[words[2].upper()]
                except (IndexError, KeyError, ValueError):
                    raise ReadError(f"{path}:{number}: unknown capacitance unit")
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise ReadError(f"{path}:{number}: unreadable net header")
                try:
                    value = float(words[2])
                except ValueError:
                    raise ReadError(f"{path}:{number}: unreadable net capacitance")
                caps[plain_name(names.get(words[1], words[1]))] = value
            elif in_map and re.match(r"\*\d+\s", line):
                words = line.split(None, 1)
                names[words[0]] = words[1].strip()
            elif re.match(r"\*[A-Z]", line):
                in_map = False
    if scale is None:
        raise ReadError(f"{path}: no *C_UNIT line")
    if not caps:
        raise ReadError(f"{path}: no *D_NET sections")
    return {name: value * scale for name, value in caps.items()}


def read_lengths(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not lines:
        raise ReadError(f"{path}: empty")
    header = re.split(r"[,\s]+", lines[0].strip())
    if "net" not in header:
        raise ReadError(f"{path}: no net column in the header")
    net_column = header.index("net")
    layer_columns = [(index, word[:-3]) for index, word in enumerate(header)
                     if word.endswith("_wl") and word != "total_wl"]
    if not layer_columns:
        raise ReadError(f"{path}: no per-layer length columns")
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        words = re.split(r"[,\s]+", line.strip())
        try:
            lengths[plain_name(words[net_column])] = [float(words[index]) for index, _ in layer_columns]
        except (IndexError, ValueError):
            raise ReadError(f"{path}:{number}: unreadable line")
    if not lengths:
        raise ReadError(f"{path}: no nets")
    return [name for _, name in layer_columns], lengths


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            raise ReadError("the fit is singular: a layer's wire cannot be told apart from the others")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# Each net is weighted by the inverse of its length, because the scatter of its capacitance grows
# with its length. With these weights the residuals sum to zero, so the fitted layers add up to
# the extracted total of the fitted nets.
def fit(samples, count):
    normal = [[0.0] * count for _ in range(count)]
    right = [0.0] * count
    for lengths, capacitance in samples:
        weight = 1.0 / sum(lengths)
        for i in range(count):
            if lengths[i]:
                right[i] += weight * lengths[i] * capacitance
                for j in range(count):
                    normal[i][j] += weight * lengths[i] * lengths[j]
    values = solve(normal, right)

    residual = 0.0
    for lengths, capacitance in samples:
        error = capacitance - sum(value * length for value, length in zip(values, lengths))
        residual += error * error / sum(lengths)
    variance = residual / max(len(samples) - count, 1)
    errors = []
    for i in range(count):
        unit = [1.0 if k == i else 0.0 for k in range(count)]
        errors.append(math.sqrt(max(solve(normal, unit)[i] * variance, 0.0)))
    return values, errors


def load_level(name, lengths_path, spef_path):
    layers, lengths = read_lengths(lengths_path)
    caps = read_spef(spef_path)
    return {"name": name, "layers": layers, "lengths": lengths, "caps": caps}


def read_pending(path):
    if not path or not Path(path).is_file():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(rc_correlation\.\S+)", line)
        if match:
            keys.add(match.group(1))
    return keys


def main():
    parser = argparse.ArgumentParser(description="estimated against extracted wire capacitance, per layer")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "LENGTHS", "SPEF"))
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference on a layer, percent")
    parser.add_argument("--share", type=float, default=1.0, help="least share of the wire for a layer to count, percent")
    parser.add_argument("--least-matched", type=float, default=99.0, help="percent of extracted capacitance found in the lengths")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out")
    args = parser.parse_args()

    report = []
    failures = 0
    pending = read_pending(args.pending)

    def say(text=""):
        report.append(text)
        print(text)

    def judge(ok, key, text):
        nonlocal failures
        listed = key in pending
        if ok and listed:
            failures += 1
            say(f"FAIL {text}, but listed as pending ({key})")
        elif not ok and listed:
            say(f"OPEN {text} (pending: {key})")
        else:
            failures += not ok
            say(f"{'PASS' if ok else 'FAIL'} {text}")

    try:
        estimate = read_layer_rc(args.layer_rc)
        levels = [load_level(*level) for level in args.level]

        pooled = []
        pooled_layers = None
        for level in levels:
            caps, lengths = level["caps"], level["lengths"]
            layers = level["layers"]
            totals = [sum(row[i] for row in lengths.values()) for i in range(len(layers))]
            used = [i for i, total in enumerate(totals) if total > 0]
            level["used"] = [layers[i] for i in used]
            level["totals"] = {layers[i]: totals[i] for i in used}
            missing = [layer for layer in level["used"] if layer not in estimate]
            if missing:
                raise ReadError(f"{args.layer_rc} has no capacitance for {', '.join(missing)}, which {level['name']} routes on")

            samples = []
            unmatched = 0.0
            for net, capacitance in caps.items():
                row = lengths.get(net)
                if row is None or sum(row) <= 0:
                    unmatched += capacitance
                    continue
                samples.append(([row[i] for i in used], capacitance))
                pooled.append((row, capacitance))
            level["spef_total"] = sum(caps.values())
            level["unmatched"] = unmatched
            level["samples"] = samples
            matched_pct = 100.0 * (1.0 - unmatched / level["spef_total"])
            extracted_wire = sum(sum(row) for net, row in lengths.items() if net in caps)
            wire_pct = 100.0 * extracted_wire / sum(totals)
            if min(matched_pct, wire_pct) < args.least_matched:
                raise ReadError(f"{level['name']}: {matched_pct:.2f}% of the extracted capacitance lies on nets with "
                                f"drawn wire and {wire_pct:.2f}% of the wire on extracted nets, so the extraction and "
                                "the lengths do not come from one database")
            if len(samples) <= 10 * len(used):
                raise ReadError(f"{level['name']}: {len(samples)} nets are too few for a fit over {len(used)} layers")
            level["fit"], level["errors"] = fit(samples, len(used))

            if pooled_layers is None:
                pooled_layers = layers
            elif pooled_layers != layers:
                raise ReadError("the levels' length files have different layer columns")

        for level in levels:
            name = level["name"]
            wire = sum(level["totals"].values())
            say(f"{name}: {len(level['samples'])} nets fitted, {level['spef_total']:.3f} pF extracted, "
                f"{level['unmatched']:.3f} pF of it on nets without drawn wire")
            say(f"{'layer':<10} {'length um':>11} {'share %':>8} {'C est pF/um':>12} {'C fit pF/um':>12} "
                f"{'fit error %':>11} {'est pF':>9} {'extr pF':>9} {'diff %':>7}")
            estimated_sum = 0.0
            extracted_sum = 0.0
            verdicts = []
            for layer, value, error in zip(level["used"], level["fit"], level["errors"]):
                length = level["totals"][layer]
                share = 100.0 * length / wire
                estimated = length * estimate[layer]
                extracted = length * value
                estimated_sum += estimated
                extracted_sum += extracted
                difference = 100.0 * (estimated - extracted) / extracted if extracted > 0 else math.inf
                say(f"{layer:<10} {length:>11.1f} {share:>8.2f} {estimate[layer]:>12.4e} {value:>12.4e} "
                    f"{100.0 * error / abs(value) if value else math.inf:>11.2f} {estimated:>9.3f} {extracted:>9.3f} {difference:>+7.2f}")
                if share > args.share:
                    verdicts.append((abs(difference) <= args.limit, f"rc_correlation.{name}.{layer}",
                                     f"{name} {layer}: estimate {difference:+.2f}% from extraction on {share:.1f}% of the wire "
                                     f"(at most {args.limit:g}%)"))
            total_difference = 100.0 * (estimated_sum - level["spef_total"]) / level["spef_total"]
            say(f"{'total':<10} {wire:>11.1f} {100.0:>8.2f} {'':>12} {'':>12} {'':>11} {estimated_sum:>9.3f} {extracted_sum:>9.3f}")
            say(f"estimate {estimated_sum:.3f} pF against the SPEF's {level['spef_total']:.3f} pF: {total_difference:+.2f}%")
            for ok, key, text in verdicts:
                judge(ok, key, text)
            say()

        # one set of values for both levels, which share the layer file
        used = [i for i, layer in enumerate(pooled_layers) if any(layer in level["used"] for level in levels)]
        values, errors = fit([([row[i] for i in used], capacitance) for row, capacitance in pooled], len(used))
        say("fitted over both levels, for the layer file (resistance unchanged):")
        for i, value, error in zip(used, values, errors):
            layer = pooled_layers[i]
            say(f"  {layer:<10} {value:.5e} pF/um (+-{100.0 * error / abs(value):.2f}%), "
                f"now {estimate[layer]:.5e} ({100.0 * (estimate[layer] - value) / value:+.2f}%)")
        proposed = {pooled_layers[i]: value for i, value in zip(used, values)}
        for level in levels:
            differences = [f"{layer} {100.0 * (proposed[layer] - value) / value:+.1f}%"
                           for layer, value in zip(level["used"], level["fit"])
                           if 100.0 * level["totals"][layer] / sum(level["totals"].values()) > args.share]
            say(f"  {level['name']} with these values: {', '.join(differences)}")
    except ReadError as error:
        say(f"FAIL {error}")
        failures += 1

    if args.out:
        Path(args.out).write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
