#!/bin/sh
# ============================================================================
# signoff_steps.sh : sign-off steps of make signoff and their verdict
# ============================================================================

# A step whose failure the pending list holds is open: a sign-off run that
# ends OPEN, or an own check whose row starts with the step's name. The run
# then ends OPEN with exit 0, as the sign-off command does. A listed step
# that passes fails the run, so that its row is taken out.

set -u

pending=signoff/pending
build=${BUILD:-build}
make_command=${MAKE:-make}

# The list may be empty, but must be there
if [ ! -f "$pending" ]; then
    echo "make signoff: no $pending"
    exit 1
fi

open=""
failed=""

for step in "$@"; do
    echo "make signoff: $step"
    if $make_command --no-print-directory "$step"; then
        result=pass
    else
        result=fail
    fi

    case $step in
        signoff-port) report=$build/signoff/llr_port/report.json ;;
        signoff-top)  report=$build/signoff/cecina_llr/report.json ;;
        *)            report="" ;;
    esac

    # Sign-off runs judge their own pending rows
    if [ -n "$report" ]; then
        verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>/dev/null)
        case $result,$verdict in
            pass,PASS) ;;
            pass,OPEN) result=open ;;
            *)         result=fail ;;
        esac
        echo "make signoff: $step: SIGNOFF ${verdict:-verdict not read}"

    # Own checks by the first word of a row
    elif grep -q "^$step[[:space:]]" "$pending"; then
        if [ $result = fail ]; then
            result=open
            echo "make signoff: $step fails as $pending lists it"
        else
            echo "make signoff: $step passes, but $pending still lists it"
            result=fail
        fi
    fi

    case $result in
        pass) ;;
        open) open="$open $step" ;;
        *)    failed="$failed $step" ;;
    esac
done

# ============================================================================
# Verdict
# ============================================================================

# Own rows that name no step are misses that other runs measure
unjudged=""
for key in $(awk '$1 !~ /:/ { print $1 }' "$pending"); do
    case " $* " in
        *" $key "*) ;;
        *) unjudged="$unjudged $key" ;;
    esac
done

[ -z "$open" ] || echo "make signoff: open, listed in $pending:$open"
[ -z "$unjudged" ] || echo "make signoff: open, listed in $pending and measured by other runs:$unjudged"
if [ -n "$failed" ]; then
    echo "make signoff: FAIL:$failed"
    exit 1
fi
if [ -n "$open$unjudged" ]; then
    echo "make signoff: OPEN, not signed off"
    exit 0
fi
echo "make signoff: PASS, every step passed"
