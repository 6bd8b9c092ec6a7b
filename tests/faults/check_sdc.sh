#!/bin/sh
# The SDC check of a fault row: signoff's sdc and constrained checks on the small
# block's start, read from the clean project's build, with this copy's SDC.
#   sh tests/faults/check_sdc.sh CLEAN_ROOT     (run from the copy)
set -u
clean=$1
if [ ! -f "$clean/build/pktbuf_small/start/pktbuf_small.odb" ]; then
    echo "no small start in $clean/build/pktbuf_small; make pktbuf-small-start first"
    exit 2
fi
mkdir -p build
ln -sfn "$clean/build/pktbuf_small" build/pktbuf_small
signoff run signoff/pktbuf_small.toml --only sdc,constrained --out build/signoff/fault-sdc
