# ============================================================================
# second_entry_mutant.py
# Writes top mutant 18 into a copy of the sources
# ============================================================================

# Bit 42 of the west arrivals' second entry stuck at 0. Sign-off mutates one
# instance, so the copy gives u_west_arrivals a FIFO module of its own, with
# the second-entry check of the monitor file (second argument) bound to it.
# Each edited text must occur once.
import sys

root = sys.argv[1]
fifo_path = f"{root}/rtl/engine/lf_fifo.sv"
engine_path = f"{root}/rtl/lf_engine.sv"
fifo = open(fifo_path).read()
engine = open(engine_path).read()

text = "  assign second = slots[read_pointer];\n"
instance = ("  lf_fifo #(\n    .WIDTH        (90),\n    .ADDRESS_BITS (2),\n    .DEPTH        (3)\n"
            "  ) u_west_arrivals (")
if fifo.count(text) != 1 or engine.count(instance) != 1:
    sys.exit("  the text of mutant 18 is not in the sources once")

mutant = fifo[fifo.index("module lf_fifo"):].replace("module lf_fifo", "module lf_fifo_second_mutant", 1)
mutant = mutant.replace(text, "  assign second = slots[read_pointer] & ~(WIDTH'(1) << 42);\n")
monitor = open(sys.argv[2]).read()
start = monitor.index("bind lf_fifo second_entry_check")
bind = monitor[start:monitor.index(");", start) + 2]
bind = "\n" + bind.replace("bind lf_fifo ", "bind lf_fifo_second_mutant ", 1) + "\n"
open(fifo_path, "w").write(fifo + "\n" + mutant + bind)
open(engine_path, "w").write(engine.replace(instance, instance.replace("lf_fifo #(", "lf_fifo_second_mutant #(")))
