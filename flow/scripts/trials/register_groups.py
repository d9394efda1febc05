#!/usr/bin/env python3
"""Register groups of the table's loop from register_slack.tcl's CSV files at ss and ff."""
import re
import sys

import pandas as pd

GROUPS = ["queue heads", "channel records", "all other"]


def group(name):
    name = name.replace("\\", "")
    if re.match(r"u_table/u_arb/queue\[\d\]\.u_queue/out_data", name):
        return "queue heads"
    if re.match(r"u_table/u_store/(windows|channel|tx_rings|rx_rings)", name):
        return "channel records"
    return "all other"


slow = pd.read_csv(sys.argv[1])
fast = pd.read_csv(sys.argv[2])
table = slow.merge(fast, on="reg", suffixes=("", "_ff"))
for column in ["clk_arrival", "d_slack", "q_slack", "clk_arrival_ff", "d_slack_ff", "q_slack_ff"]:
    table[column] = pd.to_numeric(table[column], errors="coerce")
table["group"] = table.reg.map(group)
for name in GROUPS:
    rows = table[table.group == name]
    print(f"{name}: {len(rows)} registers, ss arrival {rows.clk_arrival.min():.3f} to {rows.clk_arrival.max():.3f},"
          f" D {rows.d_slack.min():+.3f}, Q {rows.q_slack.min():+.3f}, ff arrival {rows.clk_arrival_ff.min():.3f}"
          f" to {rows.clk_arrival_ff.max():.3f}, hold at Q {rows.q_slack_ff.min():+.3f}")
