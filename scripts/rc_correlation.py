#!/usr/bin/env python3
"""Net-by-net ratio of sign-off's parasitics to the router's estimate.

usage: rc_correlation.py DUMP_DIR CORNER SIGNOFF_SPEF [FLOW_SPEF]

DUMP_DIR holds what scripts/rc_dump.tcl writes: the estimate at global
routing (est_slow.spef), one estimate for each layer in which only that
layer counts, the routed lengths and the net types.
"""

import random
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
CLASSES = ["short", "medium", "long", "clock"]
SAMPLE = 400
SHORT_UM = 20.0
LONG_UM = 200.0

# platform layer values (setRC.tcl), pF/um and kohm/um; the platform sets
# none for TopMetal1, where the router's estimate reads 1.1085e-4 pF/um and
# the LEF sheet resistance gives 1.28e-5 kohm/um
PLATFORM_C = {"Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4,
              "Metal5": 8.57431e-5, "TopMetal1": 1.10850e-4}
PLATFORM_R = {"Metal2": 2.53519e-3, "Metal3": 1.54329e-3, "Metal4": 6.31424e-4,
              "Metal5": 6.84051e-4, "TopMetal1": 1.28e-5}
# wire resistance of the extraction rules (Metal 2 to 6 RESOVER), ohm/um
RULES_OHM_PER_UM = {"Metal2": 0.44, "Metal3": 0.44, "Metal4": 0.44, "Metal5": 0.44, "TopMetal1": 0.0109756}
PLATFORM_VIA_OHM = {"Via1": 2.0, "Via2": 2.0, "Via3": 2.0, "Via4": 2.0, "TopVia1": 0.4}


def read_spef(path):
    """total capacitance (pF) and summed resistance (ohm) of every net"""
    names = {}
    nets = {}
    c_scale = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1].lstrip("*")).replace("\\", "")
                nets[net] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
                else:
                    section = None
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[-1])
    return nets


def read_lengths(path, tool):
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            words = line.split()
            if not words or words[0] != tool + ":":
                continue
            row = dict(zip(header[1:], words[1:]))
            lengths[row["net"]] = {
                "total": float(row["total_wl"]),
                "vias": int(row["#vias"]),
                **{layer: float(row[layer + "_wl"]) for layer in LAYERS},
            }
    return lengths


def quantiles(values):
    if not values:
        return "-"
    low, mid, high = numpy.percentile(values, [10, 50, 90])
    return f"{mid:.3f} ({low:.3f} to {high:.3f}, n={len(values)})"


def main():
    folder, corner, signoff_path = sys.argv[1:4]
    flow_path = sys.argv[4] if len(sys.argv) > 4 else None
    estimate = read_spef(f"{folder}/est_{corner}.spef")
    signoff = read_spef(signoff_path)
    flow = read_spef(flow_path) if flow_path else {}
    # an estimate with 1 fF/um and 1 ohm/um on one layer only gives the
    # estimate's length there, and 1 ohm on one via layer its cuts
    global_route = {}
    for layer in LAYERS + CUTS:
        for net, (cap, res) in read_spef(f"{folder}/layer_{layer}_slow.spef").items():
            lengths = global_route.setdefault(net, {"total": 0.0, "vias": 0})
            if layer in CUTS:
                lengths[layer] = round(res)
                lengths["vias"] += round(res)
            else:
                lengths[layer] = cap * 1e3
                lengths["total"] += cap * 1e3
    detail_route = read_lengths(f"{folder}/drt_length.csv", "drt")
    types = {}
    with open(f"{folder}/net_types.csv") as table:
        for line in table:
            name, kind, pins = line.split()
            types[name] = (kind, int(pins))

    # nets with a driver and a load, seen by all sources
    classes = {name: [] for name in CLASSES}
    for name, (kind, pins) in types.items():
        if kind not in ("SIGNAL", "CLOCK") or pins < 2:
            continue
        if name not in estimate or name not in signoff or name not in global_route or name not in detail_route:
            continue
        if estimate[name][0] <= 0 or detail_route[name]["total"] <= 0:
            continue
        length = detail_route[name]["total"]
        if kind == "CLOCK":
            classes["clock"].append(name)
        elif length < SHORT_UM:
            classes["short"].append(name)
        elif length < LONG_UM:
            classes["medium"].append(name)
        else:
            classes["long"].append(name)

    chooser = random.Random(1)
    sample = {}
    for name in CLASSES:
        nets = sorted(classes[name])
        sample[name] = chooser.sample(nets, min(SAMPLE, len(nets)))

    # totals by class, sign-off's C_UNIT as written
    print(f"sign-off {signoff_path}")
    print("class  nets  C sign-off/estimate  R sign-off/estimate  C sign-off/flow extraction  R sign-off/flow extraction  "
          "detailed/global length")
    for name in CLASSES:
        nets = sample[name]
        c_ratio = [signoff[net][0] / estimate[net][0] for net in nets]
        r_ratio = [signoff[net][1] / estimate[net][1] for net in nets if estimate[net][1] > 0]
        fc_ratio = [signoff[net][0] / flow[net][0] for net in nets if net in flow and flow[net][0] > 0]
        fr_ratio = [signoff[net][1] / flow[net][1] for net in nets if net in flow and flow[net][1] > 0]
        l_ratio = [detail_route[net]["total"] / global_route[net]["total"] for net in nets
                   if global_route[net]["total"] > 0]
        print(f"{name:6} {len(classes[name]):5}  {quantiles(c_ratio)}  {quantiles(r_ratio)}  "
              f"{quantiles(fc_ratio)}  {quantiles(fr_ratio)}  {quantiles(l_ratio)}")

    # per layer: sign-off's capacitance and resistance against the estimate's
    # own layer values on the global routes, by least squares over the
    # sample, then the ratio of each net that runs mostly on one layer with
    # the other layers taken out at the fitted values
    nets = [net for name in CLASSES for net in sample[name]]
    used = [layer for layer in LAYERS if sum(global_route[net][layer] for net in nets) > 0]
    c_columns = numpy.array([[PLATFORM_C[layer] * global_route[net][layer] for layer in used] for net in nets])
    r_columns = numpy.array([[PLATFORM_R[layer] * 1e3 * global_route[net][layer] for layer in used]
                             + [sum(PLATFORM_VIA_OHM[cut] * global_route[net][cut] for cut in CUTS[:4]),
                                PLATFORM_VIA_OHM["TopVia1"] * global_route[net]["TopVia1"]] for net in nets])
    c_signoff = numpy.array([signoff[net][0] for net in nets])
    r_signoff = numpy.array([signoff[net][1] for net in nets])
    # relative error, so that short nets weigh as much as long ones
    c_fit = numpy.linalg.lstsq(c_columns / c_signoff[:, None], numpy.ones(len(nets)), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(r_columns / r_signoff[:, None], numpy.ones(len(nets)), rcond=None)[0]

    # cuts alone, with the wires at the extraction rules' own resistance
    rules_r = numpy.array([RULES_OHM_PER_UM[layer] / (PLATFORM_R[layer] * 1e3) for layer in used])
    wire_r = r_columns[:, :-2] @ rules_r
    via_only = numpy.linalg.lstsq(r_columns[:, -2:-1] / r_signoff[:, None], 1 - wire_r / r_signoff, rcond=None)[0][0]

    # whole nets per length of the estimate, for set_wire_rc
    for kind in ("signal", "clock"):
        group = [row for row, net in enumerate(nets) if (net in sample["clock"]) == (kind == "clock")]
        length = sum(global_route[nets[row]]["total"] for row in group)
        print(f"{kind} nets: {c_signoff[group].sum() / length * 1e3:.4f} fF/um, "
              f"{r_signoff[group].sum() / length:.4f} ohm/um over {length:.0f} um")

    print("layer      C fit  C by net                         R fit  R by net")
    for index, layer in enumerate(used):
        c_net = []
        r_net = []
        for row, net in enumerate(nets):
            share = c_columns[row, index] / max(c_columns[row].sum(), 1e-30)
            if share < 0.6:
                continue
            rest = c_columns[row] @ c_fit - c_columns[row, index] * c_fit[index]
            c_net.append((c_signoff[row] - rest) / c_columns[row, index])
            rest = r_columns[row] @ r_fit - r_columns[row, index] * r_fit[index]
            r_net.append((r_signoff[row] - rest) / r_columns[row, index])
        print(f"{layer:10} {c_fit[index]:5.3f}  {quantiles(c_net):32} {r_fit[index]:5.3f}  {quantiles(r_net)}")
    print(f"{'Via1-Via4':10} {'':5}  {'':32} {r_fit[-2]:5.3f}  with the rules' wires {via_only:.3f}")
    print(f"{'TopVia1':10} {'':5}  {'':32} {r_fit[-1]:5.3f}")


if __name__ == "__main__":
    main()
