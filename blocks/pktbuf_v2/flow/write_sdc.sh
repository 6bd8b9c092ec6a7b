#!/bin/sh
# Writes pktbuf_v2.sdc: pktbuf's constraints with the four-queue block's core period
#   sh blocks/pktbuf_v2/flow/write_sdc.sh PERIOD_PS
set -eu
here=$(cd "$(dirname "$0")" && pwd)
period=${1:?usage: write_sdc.sh PERIOD_PS}
grep -q '^set clk_period 880$' "$here/../../pktbuf/flow/pktbuf.sdc" || { echo "pktbuf.sdc holds no 'set clk_period 880'" >&2; exit 1; }
{
    echo "# pktbuf's constraints at a core period of $period ps, written by blocks/pktbuf_v2/flow/write_sdc.sh; do not edit by hand."
    sed "s/^set clk_period 880\$/set clk_period $period/" "$here/../../pktbuf/flow/pktbuf.sdc"
} > "$here/pktbuf_v2.sdc"
