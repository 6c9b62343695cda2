# Memory port testbench under Verilator

The memory port testbench (`tests/shell/memory_tb.sv` with the SDRAM model)
passed in Icarus on seeds 1 to 5 but failed in Verilator 5.046 with 398
errors: reads came back short and with zeros. The top-level testbench showed
a related symptom, 48 SDRAM writes and no read.

## Cause

The testbench's stimulus tasks, called from an `initial` block, drove the
port with nonblocking assignments. Verilator runs those as blocking
assignments (its INITIALDLY warning says so), so the bridge sampled the next
request's fields at the edge that took the current one:

```
Verilator 17513502 TB beat 0 accepted=1
          17513502 TB drives write=1 beats 13 | BRIDGE header write, beats 13
Icarus    17473494 TB beat 0 accepted=1 | BRIDGE header write, beats 13 (the real 13-beat request)
```

A one-beat write was taken as a 13-beat write, the bridge waited for beats
that never came, and every later read stayed in its FIFO. No RTL file was at
fault.

The top-level symptom had a second, separate cause in the top-level
testbench: its random memory stalls forced the controller's request valid low
on the rising edge, which split the request handshake between the bridge and
the controller. The same binary with `+stall=0` passed. The stall is now
forced on the falling edge.

## Fix and result

The memory testbench sets port inputs with blocking assignments 1 ns after
the rising edge, and `make -C syn/top memory-test` builds the Verilator run
with `-Werror-INITIALDLY`, so the hazard is rejected at build time.

| Run | Before | After |
|---|---|---|
| memory_tb, Verilator, seed 1 | FAIL, 2,284 beats checked, 398 errors | PASS, 5,685 beats, 43 refreshes |
| memory_tb, Icarus, seed 1 | PASS | PASS, 5,708 beats, 44 refreshes |
| memory_tb, both simulators, seeds 1 to 5 | | 10 of 10 PASS |
| memory_tb, Verilator, `-GLATENCY_ERROR=1` | | FAIL, 2,482 errors, as it must |
| old testbench through the new target | | build fails, 9 INITIALDLY errors |

Command: `make -C syn/top memory-test MEMORY_SEED=N` for N from 1 to 5.

A PLL model test written at the same time (`tests/shell/pll_test.sh`) found
that the EHXPLLL simulation model gave `clk_link` pulses of 0.3 to 2.2 ns at
a link clock restart. The model now moves its measuring window at the first
edge after a loss and keeps the next edge at least a quarter cycle away. The
shortest `clk_link` pulse is now 5.0 ns in both simulators. This concerns the
simulation model only.

## 14-beat states

The memory port testbench issues state transfers of 14 beats, the band
state at W = 70. `make -C syn/top memory-test THREADS=2` at 92c7446 passed
in both simulators (`memory-test: 2 passed, 0 failed`, seed 1, 400
requests).
