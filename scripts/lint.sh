#!/bin/bash
# Lint the ASIC RTL alone and the whole prototype
set -u
cd "$(dirname "$0")/.."
status=0

rf_files="$(echo rtl/read_filter/rf_pkg.sv $(ls rtl/read_filter/*.sv | grep -v rf_pkg.sv) | tr "\n" " ")"
shell_files="$(echo $(ls rtl/shell/reset_sync.sv rtl/shell/eth/eth_pkg.sv) $(ls rtl/shell/*.sv rtl/shell/eth/*.sv | grep -v -e reset_sync.sv -e eth_pkg.sv))"

for tool in verilator yosys iverilog; do
  command -v $tool >/dev/null || { echo "lint: $tool not found"; exit 1; }
done

# check the ASIC RTL with the ASIC wrapper models alone
echo "lint: read_filter with ASIC wrappers (verilator)"
if ! verilator --lint-only -Wall -Wno-MULTITOP --top-module read_filter \
     $rf_files rtl/wrappers/asic/*.sv; then
  echo "lint: read_filter failed"; status=1
fi

echo "lint: read_filter with ASIC wrappers (iverilog)"
if ! iverilog -g2012 -o /dev/null -s read_filter $rf_files rtl/wrappers/asic/*.sv; then
  echo "lint: read_filter iverilog failed"; status=1
fi

echo "lint: read_filter with ASIC wrappers (yosys read_slang)"
if ! yosys -q -p "read_slang $rf_files rtl/wrappers/asic/*.sv --top read_filter; hierarchy -check -top read_filter" >/dev/null; then
  echo "lint: read_filter yosys failed"; status=1
fi

# check that no FPGA primitive is used inside read_filter
if grep -l -E '\b(DP16KD|PDPW16KD|EHXPLLL|IDDRX1F|ODDRX1F|TRELLIS_[A-Z]+|DCCA|MULT18X18D|ALU54B)\b' rtl/read_filter/*.sv; then
  echo "lint: FPGA primitive inside read_filter"; status=1
fi

# check the whole prototype with all three front ends
echo "lint: levanter_top with prototype wrappers"
if ! make -s -C syn/top lint; then
  echo "lint: levanter_top failed"; status=1
fi

if [ $status -eq 0 ]; then echo "lint: 1 passed, 0 failed"; else echo "lint: 0 passed, 1 failed"; fi
exit $status
