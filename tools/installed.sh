#!/usr/bin/env bash
# Exits 1, naming each one, when a tool that the flow and checks call is missing
missing=0
for command in signoff openroad sta gatesyn laypnr eqcheck poppy verilator; do
    if ! command -v "$command" > /dev/null; then
        echo "$command is not installed"
        missing=1
    fi
done
exit $missing
