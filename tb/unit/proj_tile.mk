# ============================================================================
# proj_tile.mk : unit testbench of the projector tile
# ============================================================================

UNIT_TILE_DIR    ?= build/unit_tile
UNIT_TILE_ENGINE := rtl/tile_setup.v rtl/tile_multiplier.v rtl/tile_seed_rom.v
UNIT_TILE_SETUP  ?= $(UNIT_TILE_ENGINE)
UNIT_TILE_RTL    := rtl/proj_tile.v $(filter-out rtl/proj_tile.v $(UNIT_TILE_ENGINE),$(sort $(wildcard rtl/tile_*.v))) \
                    rtl/clock_gate.v $(UNIT_TILE_SETUP)
UNIT_TILE_BENCH  := tb/unit/proj_tile_tb.sv
UNIT_TILE_MODEL  := tb/models/ICGx1_ASAP7_75t_R.v
UNIT_TILE_SEED   ?= 11

# run name, vector set, extra plusargs
UNIT_TILE_RUNS   := function:function:+seed=1 \
                    stalls:function:+seed=2,+stalls=1 \
                    throughput:throughput:+seed=3

# ----------------------------------------------------------------------------
# Vector generator
# ----------------------------------------------------------------------------

# Writes, for one test, ops.hex (events, configuration writes, resets and
# memory checks in order), events.hex (per event: line not empty, first read,
# reads, first update, updates), reads.hex and updates.hex ({bank, address,
# lane, data} in request order), image.hex and ratio.hex (bank * 1024 +
# address * 4 + lane), setup.hex (origin, kscale and event, then the model's
# setup dump, for a behavioural setup engine) and counts.hex.
define UNIT_TILE_VECTORS
import os
import random
import sys

OUT = sys.argv[1]
TEST = sys.argv[2]
SEED = int(sys.argv[3])
sys.path.insert(0, "model")

import gen_cases  # noqa: E402
import siddon  # noqa: E402

rng = random.Random(SEED)
volume = gen_cases.edges_volume(rng)
ops = []
infos = []
reads = []
updates = []
setups = []
snapshots = []
ratio = [0] * 16384
state = {"origin": (0, 0, 0), "kscale": 0, "passes": 0}


def place_index(bank, address, lane):
    return bank * 1024 + address * 4 + lane


def read_voxel(x, y, z):
    return volume[x][y][z]


def pack_origin(origin):
    return sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(origin))


def event(word):
    origin = state["origin"]
    kscale = state["kscale"]
    item = siddon.Event.decode(word)
    trace = siddon.trace_event(item, origin, kscale, read_voxel)
    ops.append((1, word))
    infos.append((int(not trace.setup.empty), len(reads), len(trace.reads), len(updates), len(trace.updates)))
    for (bank, address, lane), weight, value in trace.reads:
        reads.append((bank, address, lane, weight))
    for (bank, address, lane), value in trace.updates:
        updates.append((bank, address, lane, value))
        k = place_index(bank, address, lane)
        ratio[k] = min(ratio[k] + value, 0xFFFFFFFF)
    key = pack_origin(origin) << 144 | kscale << 128 | word
    setups.append("%048X%s" % (key, siddon.pack_setup(trace.setup)))


def set_origin(origin):
    state["origin"] = origin
    ops.append((2, pack_origin(origin)))


def set_kernel(kscale):
    state["kscale"] = kscale
    ops.append((3, kscale))


def reset(delay):
    state["origin"] = (0, 0, 0)
    state["kscale"] = 0
    ratio[:] = [0] * 16384
    ops.append((4, delay))


def check():
    ops.append((5, len(snapshots)))
    snapshots.append(list(ratio))


class Collector(gen_cases.Case):
    def event(self, item):
        event(item.encode())

    def set_origin(self, ox, oy, oz):
        self.origin = (ox, oy, oz)
        set_origin(self.origin)

    def set_kernel(self, kscale):
        self.kscale = kscale
        set_kernel(kscale)


case = Collector("unit", rng)
narrow = gen_cases.kscale_for(gen_cases.TOF_SIGMA)

if TEST == "throughput":
    case.set_kernel(narrow)
    case.set_origin(-16, 8, -8)
    case.scanner_events(400)
    check()
else:
    # random lines, configuration changes behind queued events
    case.set_kernel(narrow)
    case.set_origin(-16, 8, -8)
    case.scanner_events(150)
    case.set_origin(40, -72, 12)
    case.scanner_events(40)
    case.set_kernel(gen_cases.kscale_for(2 * 32))
    case.scanner_events(40)
    check()

    # edge lines
    case.set_kernel(gen_cases.kscale_for(10 * 32))
    case.set_origin(-10, 5, 3)
    gen_cases.edge_events(case, case.origin)
    case.set_kernel(narrow)
    gen_cases.zero_and_saturation_events(case, case.origin)
    case.set_kernel(0xFFFF)
    case.scanner_events(6)
    case.set_kernel(1)
    case.scanner_events(6)
    check()

    # reset in mid-traffic, then an event in the first cycle the tile takes one
    case.set_kernel(narrow)
    case.set_origin(3, -20, 0)
    case.scanner_events(30)
    reset(rng.randrange(150, 400))
    case.origin = (0, 0, 0)
    case.scanner_events(4)
    case.set_kernel(narrow)
    case.set_origin(-16, 8, -8)
    case.scanner_events(60)
    check()

os.makedirs(OUT, exist_ok=True)


def write(name, lines):
    with open(os.path.join(OUT, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


image = [0] * 16384
for x in range(32):
    for y in range(32):
        for z in range(16):
            image[place_index(*siddon.voxel_place(x, y, z))] = volume[x][y][z]

write("ops.hex", ["%01X%032X" % op for op in ops])
write("events.hex", ["%01X%05X%02X%05X%02X" % info for info in infos])
write("reads.hex", ["%08X" % (b << 26 | a << 18 | l << 16 | w) for b, a, l, w in reads] or ["0"])
write("updates.hex", ["%08X" % (b << 26 | a << 18 | l << 16 | u) for b, a, l, u in updates] or ["0"])
write("image.hex", ["%04X" % value for value in image])
write("ratio.hex", ["%08X" % value for snapshot in snapshots for value in snapshot])
write("setup.hex", setups)
write("counts.hex", ["%X" % len(ops), "%X" % len(infos), "%X" % len(reads), "%X" % len(updates),
                     "%X" % len(snapshots)])
print("%s: %d ops, %d events, %d reads, %d updates" % (TEST, len(ops), len(infos), len(reads), len(updates)))
endef
export UNIT_TILE_VECTORS

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: unit-tile unit-tile-build

unit-tile: $(UNIT_TILE_DIR)/obj/proj_tile_tb $(UNIT_TILE_DIR)/function/counts.hex $(UNIT_TILE_DIR)/throughput/counts.hex
	@failed=0; \
	for run in $(UNIT_TILE_RUNS); do \
	    name=$${run%%:*}; rest=$${run#*:}; vectors=$${rest%%:*}; args=$$(echo $${rest#*:} | tr ',' ' '); \
	    $(UNIT_TILE_DIR)/obj/proj_tile_tb +vectors=$(UNIT_TILE_DIR)/$$vectors +test=$$vectors $$args \
	        > $(UNIT_TILE_DIR)/run.$$name.log 2>&1; \
	    verdict=$$(grep -e '^BENCH' $(UNIT_TILE_DIR)/run.$$name.log | tail -1); \
	    printf '%-12s %s\n' $$name "$$verdict"; \
	    grep '^FIGURE' $(UNIT_TILE_DIR)/run.$$name.log || true; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

unit-tile-build: $(UNIT_TILE_DIR)/obj/proj_tile_tb

$(UNIT_TILE_DIR)/%/counts.hex: tb/unit/proj_tile.mk model/siddon.py model/gen_cases.py model/gen_roms.py
	mkdir -p $(UNIT_TILE_DIR)/$*
	python3 -c "$$UNIT_TILE_VECTORS" $(UNIT_TILE_DIR)/$* $* $(UNIT_TILE_SEED)

$(UNIT_TILE_DIR)/obj/proj_tile_tb: $(UNIT_TILE_RTL) $(UNIT_TILE_MODEL) $(UNIT_TILE_BENCH)
	mkdir -p $(UNIT_TILE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module proj_tile_tb -Mdir $(UNIT_TILE_DIR)/obj -o proj_tile_tb \
	    $(UNIT_TILE_MODEL) $(UNIT_TILE_RTL) $(UNIT_TILE_BENCH) > $(UNIT_TILE_DIR)/build.log 2>&1 \
	    || { tail -20 $(UNIT_TILE_DIR)/build.log; exit 1; }
