#!/bin/bash
# The trunk layers stage on ten neighbouring trunk nets routed below their layers
# Usage: run.sh GOOD_DB CASES_DIR, with DESIGN (swz_slice), FLOW_DIR and THREADS set
#
# The rules check must fail on the low database; it must still fail after
# the ECO's trunk repair (trunk_repair.sh), the only mend before stage
# 12_trunk_layers, which routes all the nets at once with the layers below
# open in every net's pin windows; and it must give the good database's
# trunk count once the trunk layer stage (trunk_layers.sh) has routed the
# nets again.
set -u
good=$1
cases_dir=$2/trunk_layers_low
here=$(dirname "$0")
rm -rf "$cases_dir"
mkdir -p "$cases_dir"

check() {
    CHECK_DB=$1 openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/check_rules.tcl" < /dev/null > "$2" 2>&1
}
trunk() {
    sed -n 's/^rules check: [A-Z]* (trunk \([0-9]*\), padding [0-9]*, reserved tracks [0-9]*)$/\1/p' "$1"
}

check "$good" "$cases_dir/good.log"
good_trunk=$(trunk "$cases_dir/good.log")
if [ -z "$good_trunk" ]; then
    echo "trunk layers case: rules check did not run on $good, see $cases_dir/good.log"
    exit 1
fi

if ! BUILD_DIR=$cases_dir GOOD_DB=$good LOW_DB=$cases_dir/low.odb LOW_NET=$cases_dir/low_net.txt \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$here/make_low.tcl" < /dev/null \
        > "$cases_dir/make_low.log" 2>&1; then
    echo "trunk layers case: could not make the low database, see $cases_dir/make_low.log"
    exit 1
fi
net=$(cat "$cases_dir/low_net.txt")

check "$cases_dir/low.odb" "$cases_dir/low.log"
status=$?
low_trunk=$(trunk "$cases_dir/low.log")
if [ -z "$low_trunk" ] || [ "$status" -eq 0 ] || [ "$low_trunk" -le "$good_trunk" ]; then
    echo "trunk layers case: the rules check did not fail on $net routed below its layers (trunk ${low_trunk:-none}, exit $status), see $cases_dir/low.log"
    exit 1
fi

# Guides for the signal nets that the repair and the stage may route again:
# the good database's detailed routing stage, since the trunk repair writes
# the final database from a DEF, which holds none
guides=$(dirname "$good")/11_drt.odb
if [ ! -f "$guides" ]; then
    echo "trunk layers case: no $guides for the route guides"
    exit 1
fi
ln -sf "$(realpath "$guides")" "$cases_dir/guides.odb"

# Before the mend: the ECO's trunk repair on the same database, in a folder
# of its own, since it writes its checkpoint in place
repair_dir=$cases_dir/trunk_repair
mkdir -p "$repair_dir"
cp "$cases_dir/low.odb" "$repair_dir/low.odb"
ln -sf "$(realpath "$guides")" "$repair_dir/guides.odb"
cat > "$repair_dir/low_def.tcl" <<'TCL'
source $::env(FLOW_DIR)/scripts/session.tcl
read_db $::env(BUILD_DIR)/low.odb
write_def $::env(BUILD_DIR)/low.def
TCL
if ! BUILD_DIR=$repair_dir openroad -no_init -no_splash -threads "$THREADS" -exit "$repair_dir/low_def.tcl" \
        < /dev/null > "$repair_dir/low_def.log" 2>&1 || [ ! -f "$repair_dir/low.def" ]; then
    echo "trunk layers case: could not write the low DEF for the trunk repair, see $repair_dir/low_def.log"
    exit 1
fi
if ! BUILD_DIR=$repair_dir bash "$FLOW_DIR/scripts/trunk_repair.sh" low "$repair_dir/trunk_repair.txt" guides \
        < /dev/null > "$repair_dir/trunk_repair.log" 2>&1; then
    echo "trunk layers case: trunk_repair.sh failed, see $repair_dir/trunk_repair.log"
    exit 1
fi
check "$repair_dir/low.odb" "$cases_dir/repair.log"
status=$?
repair_trunk=$(trunk "$cases_dir/repair.log")
if [ -z "$repair_trunk" ] || [ "$status" -eq 0 ] || [ "$repair_trunk" -le "$good_trunk" ]; then
    echo "trunk layers case: the ECO's trunk repair already mends $net (trunk ${repair_trunk:-none}, exit $status), so the case does not show what the trunk layer stage mends, see $cases_dir/repair.log"
    exit 1
fi
if ! BUILD_DIR=$cases_dir bash "$FLOW_DIR/scripts/trunk_layers.sh" low guides < /dev/null \
        > "$cases_dir/trunk_layers.log" 2>&1 || [ ! -f "$cases_dir/12_trunk_layers.odb" ]; then
    echo "trunk layers case: trunk_layers.sh failed or wrote nothing, see $cases_dir/trunk_layers.log"
    exit 1
fi
cp "$cases_dir/reports/12_trunk_layers.txt" "$cases_dir/trunk_layers.txt"

check "$cases_dir/12_trunk_layers.odb" "$cases_dir/mended.log"
status=$?
mended_trunk=$(trunk "$cases_dir/mended.log")
if [ "${mended_trunk:-none}" != "$good_trunk" ]; then
    echo "trunk layers case: $net have trunk count ${mended_trunk:-none} after the stage, against $good_trunk in the good database (low $low_trunk), see $cases_dir/mended.log"
    exit 1
fi
echo "trunk layers case: $net routed below their layers gave trunk $low_trunk (rules check exit 1); after the ECO's trunk repair trunk $repair_trunk (exit 1); after the trunk layer stage trunk $mended_trunk, as in the good database (exit $status)"
echo "  $(tail -n 1 "$repair_dir/trunk_repair.txt")"
echo "  $(head -n 1 "$cases_dir/trunk_layers.txt")"
echo "  $(tail -n 1 "$cases_dir/trunk_layers.txt")"
