#!/bin/bash
# Fails unless every tool that the build calls is installed
for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout git; do
    command -v "$tool" > /dev/null || { echo "tools: $tool is not installed"; exit 1; }
done
