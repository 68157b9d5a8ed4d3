# ---------------------------------------------------------------------------
# correlate_rc.py  Per-layer wire RC of extracted against estimated nets
# ---------------------------------------------------------------------------
#
# Run under openroad -python: correlate_rc.py DATABASE SPEF REPORT [STEP]

import gzip
import re
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# Kit estimate, per um (kohm, fF) and per cut (kohm)
ESTIMATE_RES = {"M1": 7.04175e-02, "M2": 4.62311e-02, "M3": 3.63251e-02, "M4": 2.03083e-02,
                "M5": 1.93005e-02, "M6": 1.18619e-02, "M7": 1.25311e-02}
ESTIMATE_CAP = {"M1": 1e-10, "M2": 1.84542e-01, "M3": 1.53955e-01, "M4": 1.89434e-01,
                "M5": 1.71593e-01, "M6": 1.76146e-01, "M7": 1.47030e-01}


def fail(message):
    print(f"correlate_rc: cannot run: {message}")
    sys.exit(2)


if len(sys.argv) < 4:
    fail("usage: correlate_rc.py DATABASE SPEF REPORT [STEP]")
database, spef_path, report_path = sys.argv[1:4]
step = int(sys.argv[4]) if len(sys.argv) > 4 else 7

# ===========================================================================
# Routed lengths
# ===========================================================================

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

lengths = {}
vias = {}
nets = sorted((net for net in block.getNets()
               if not net.isSpecial() and net.getSigType() == "SIGNAL" and net.getWire()),
              key=lambda net: net.getName())
for net in nets[::step]:
    per_layer = dict.fromkeys(LAYERS, 0.0)
    per_cut = dict.fromkeys(CUTS, 0)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                layer = item.getTechVia().getBottomLayer().getName() if item.getTechVia() else \
                    item.getVia().getBottomLayer().getName()
                cut = "V" + layer[1:]
                if cut in per_cut:
                    per_cut[cut] += 1
                continue
            name = shape.layer.getName()
            if name not in per_layer:
                continue
            width = min(item.getDX(), item.getDY())
            per_layer[name] += (max(item.getDX(), item.getDY()) - width) / scale
    if sum(per_layer.values()) > 0:
        lengths[net.getName()] = per_layer
        vias[net.getName()] = per_cut

if not lengths:
    fail(f"no routed signal nets in {database}")

# ===========================================================================
# Extracted totals
# ===========================================================================

opener = gzip.open if spef_path.endswith(".gz") else open
names = {}
extracted = {}
cap_unit = res_unit = None
units = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
with opener(spef_path, "rt") as spef:
    section = None
    current = None
    for line in spef:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            cap_unit = float(value) * units[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            res_unit = float(value) * units[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and line[1:2].isdigit():
            index, name = line.split(maxsplit=1)
            names[index] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            section = "net"
            _, key, total = line.split()[:3]
            name = names.get(key, key).replace("\\", "")
            current = name if name in lengths else None
            if current:
                extracted[current] = [float(total) * cap_unit, 0.0]
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = "net"
            current = None
        elif section == "res" and current:
            fields = line.split()
            if len(fields) >= 4:
                extracted[current][1] += float(fields[3]) * res_unit

if cap_unit is None or res_unit is None:
    fail(f"no *C_UNIT or *R_UNIT in {spef_path}")
common = sorted(set(lengths) & set(extracted))
if len(common) < 100:
    fail(f"only {len(common)} sampled nets found in {spef_path}")

# ===========================================================================
# Per-layer fit
# ===========================================================================

length_matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] for name in common])
via_matrix = numpy.array([[vias[name][cut] for cut in CUTS] for name in common], dtype=float)
caps = numpy.array([extracted[name][0] for name in common])
resistances = numpy.array([extracted[name][1] for name in common])

used = [index for index, layer in enumerate(LAYERS) if length_matrix[:, index].sum() > 100.0]
cap_fit = numpy.linalg.lstsq(length_matrix[:, used], caps, rcond=None)[0]
res_columns = numpy.hstack([length_matrix[:, used], via_matrix])
res_fit = numpy.linalg.lstsq(res_columns, resistances, rcond=None)[0]

estimate_cap = length_matrix @ numpy.array([ESTIMATE_CAP[layer] for layer in LAYERS])
estimate_res = length_matrix @ numpy.array([ESTIMATE_RES[layer] for layer in LAYERS]) + \
    via_matrix @ numpy.array([1.72e-02, 1.72e-02, 1.72e-02, 1.18e-02, 1.18e-02, 8.2e-03])
long_nets = length_matrix.sum(axis=1) > 20.0

with open(report_path, "w") as report:
    report.write(f"database {database}\nspef {spef_path}\n")
    report.write(f"nets sampled {len(common)} (every {step}th routed signal net), over 20 um {int(long_nets.sum())}\n\n")
    report.write(f"{'layer':6} {'wire um':>10} {'cap est':>9} {'cap ext':>9} {'ratio':>6} "
                 f"{'res est':>9} {'res ext':>9} {'ratio':>6}\n")
    for position, index in enumerate(used):
        layer = LAYERS[index]
        report.write(f"{layer:6} {length_matrix[:, index].sum():10.0f} "
                     f"{ESTIMATE_CAP[layer]:9.4f} {cap_fit[position]:9.4f} {cap_fit[position] / ESTIMATE_CAP[layer]:6.3f} "
                     f"{ESTIMATE_RES[layer]:9.5f} {res_fit[position]:9.5f} {res_fit[position] / ESTIMATE_RES[layer]:6.3f}\n")
    for position, cut in enumerate(CUTS):
        report.write(f"{cut:6} {int(via_matrix[:, position].sum()):10d} cuts, res ext {res_fit[len(used) + position]:9.5f}\n")
    for label, estimate, measured in (("cap", estimate_cap, caps), ("res", estimate_res, resistances)):
        ratio = measured[long_nets] / estimate[long_nets]
        report.write(f"\n{label} extracted over estimated, nets over 20 um: median {numpy.median(ratio):.3f}, "
                     f"10% {numpy.percentile(ratio, 10):.3f}, 90% {numpy.percentile(ratio, 90):.3f}, "
                     f"sum {measured[long_nets].sum() / estimate[long_nets].sum():.3f}")
    report.write("\n")
print(open(report_path).read())
