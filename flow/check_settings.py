import re
import sys
from pathlib import Path

failures = []


def check(condition, message):
    print(("pass: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def exports(path):
    return dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", path.read_text(), re.M))


def tcl_number(path, name):
    match = re.search(rf"^set\s+{name}\s+([0-9.]+)", path.read_text(), re.M)
    return float(match.group(1)) if match else None


root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
slice_settings = exports(root / "flow/tce_slice/config.mk")
top_settings = exports(root / "flow/linen_tce/config.mk")
common = exports(root / "flow/common/asap7.mk")

# ROUTING LAYERS
check(slice_settings.get("MAX_ROUTING_LAYER") == "M6", f"slice routes to {slice_settings.get('MAX_ROUTING_LAYER')} (M6)")
check(top_settings.get("MAX_ROUTING_LAYER") == "M7", f"top routes to {top_settings.get('MAX_ROUTING_LAYER')} (M7)")

# UTILIZATION AND THRESHOLDS
check(slice_settings.get("SLICE_UTILIZATION") == "48", f"slice starts at {slice_settings.get('SLICE_UTILIZATION')}% (48)")
flavours = (slice_settings.get("ASAP7_USE_VT") or common.get("ASAP7_USE_VT") or "").split()
check(flavours and flavours[0] != "SLVT", f"flops and clock buffers in {flavours[:1]} (not SLVT)")

# TOP FLOORPLAN
floorplan = root / "flow/linen_tce/floorplan.tcl"
channel = tcl_number(floorplan, "channel_width")
spine_setting = top_settings.get("TOP_SPINE_WIDTH")
spine = float(spine_setting) if spine_setting and re.fullmatch(r"[0-9.]+", spine_setting) else None
check(channel is not None and 0 < channel <= 12.0, f"channel width {channel} um (at most 12)")
check(spine is not None and 40.0 <= spine <= 75.0, f"spine width {spine} um (40 to 75)")
check(re.search(r"^set\s+spine_width\s+\$::env\(TOP_SPINE_WIDTH\)", floorplan.read_text(), re.M) is not None,
      "floorplan takes the spine width from TOP_SPINE_WIDTH")
macros = (root / "flow/linen_tce/macros.tcl").read_text()
check(re.search(r"\bMY\b", macros) is not None and re.search(r"\bR0\b", macros) is not None,
      "slice placement uses MY for the west column and R0 for the east")

# SCAN CHAINS
check(slice_settings.get("SCAN_CHAINS") == "clk_core 0 4", f"slice chains '{slice_settings.get('SCAN_CHAINS')}' (four on clk_core)")
check(top_settings.get("SCAN_CHAINS") == "clk_core 32 6 clk_reg 38 1",
      f"spine chains '{top_settings.get('SCAN_CHAINS')}' (six on clk_core, one on clk_reg)")
check(bool(top_settings.get("SCAN_KEEP")), f"synchronizers kept off the chains ({top_settings.get('SCAN_KEEP')})")

print(f"settings check: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
