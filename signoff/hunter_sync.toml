# ----------------------------------------------------------------------
# hunter_sync.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/hunter_sync.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/sky130hd/hunter_sync/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/hunter_sync/base/6_final.odb"
gds   = "build/flow/results/sky130hd/hunter_sync/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hunter_sync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hunter_sync_shift.sdc"]

# ----------------------------------------------------------------------
# Delay-line macro
# ----------------------------------------------------------------------
# Run-time copy of the kit's LEF with antenna gate area on every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The kit's Liberty limits the address and mask buses to 0.04 ns, which
# no cell of the kit drives. The SDCs hold them to 0.5 ns, the view's
# default, as they do the rest of the design.
[[timing.macro_pin]]
name   = ["u_delay_line.g_col*.u_ram_*.u_macro/addr0*",
          "u_delay_line.g_col*.u_ram_*.u_macro/addr1*",
          "u_delay_line.g_col*.u_ram_*.u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on its address and mask pins is below any driver's slew; held to the SDC's 0.5 ns"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# Committed copies of what make views writes from the final database.
[[rebuilt]]
committed = "views/hunter_sync.lef"
built     = "build/views/hunter_sync.lef"

[[rebuilt]]
committed = "views/hunter_sync_ss_100C_1v60.lib"
built     = "build/views/hunter_sync_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/hunter_sync_ff_n40C_1v95.lib"
built     = "build/views/hunter_sync_ff_n40C_1v95.lib"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------
# scan_en is held at 0 here; the ports keep 40% of the core period, as
# the SDC gives them (chain 7 gets 40% of the fabric period, which is
# longer and so tighter).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.861]
output_ns = [0.0, 4.861]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The full-load window of the workload, in tracking at one sample every
# nine cycles, so that the drop is judged at full power.
[power]
workload = "+test=case +case=workload +seed=1"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats SEQ as NONSEQ, so htrans[0] has no use, and no register field lies above bit 26"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.acc_req", "u_reg_bridge.ack_q", "u_reg_bridge.ready_q", "u_reg_file.irq_core"]
reason = "request and acknowledge levels of the four-phase handshake, the core's ready level, and the registered interrupt, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "core reset released through its own synchronizer; the fabric learns of it through the core's ready level"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_slave.early_q"]
reason = "the early-transfer flag is cleared by hresetn itself, which an AHB-Lite master releases synchronously to hclk; the 12 ns reset bound from the port replaces its recovery check and its removal is not checked, which is safe because the master drives IDLE in reset, so the flag loads its reset value at the release edge"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset.stage1_q", "u_fabric_reset.stage2_q"]
reason = "fabric reset released through its synchronizer, whose second flop takes the falling edge of hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.acc_rdata"]
to     = ["u_ahb_slave.hrdata"]
reason = "read data held in the core while the acknowledge level stands; the slave takes it after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.acc_addr", "u_ahb_slave.acc_wdata", "u_ahb_slave.acc_write"]
reason = "access held in the slave while the request level stands; the core takes it after the synchronized request"

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
# Builds damage the copied build in place by paths relative to the
# copy's root, so the real build folder behind the link is never written.
[[fault]]
name    = "withdrawn_cell"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/withdrawn_cell.tcl"
command = "make cell_list"
says    = "instances outside the reduced list (sky130_fd_sc_hd__buf_16)"
needs   = ["build/flow/results/sky130hd/hunter_sync/base/6_final.odb"]

[[fault]]
name    = "ungated_unit"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/ungated_unit.tcl"
command = "make -s gated_flops"
says    = "FAIL  gated_flops:"
needs   = ["build/flow/results/sky130hd/hunter_sync/base/6_final.odb"]

[[fault]]
name    = "open_unit_gate"
build   = "openroad -no_init -no_splash -threads 1 -exit tests/faults/open_unit_gate.tcl"
command = "make -s idle_power POWER_THREADS=2"
says    = "FAIL  idle_power:"
needs   = ["build/flow/results/sky130hd/hunter_sync/base/6_final.odb",
           "build/flow/results/sky130hd/hunter_sync/base/6_final.spef"]

[[fault]]
name    = "cut_scan_chain"
build   = "python3 tests/faults/cut_scan_chain.py"
command = "make scan_shift"
says    = "chain 3: broken"
needs   = ["build/flow/results/sky130hd/hunter_sync/base/6_final.v"]

[[fault]]
name  = "car_input_budget"
patch = "tests/faults/car_input_budget.patch"
fails = "sdc:input_delay/func"

# The exceptions check takes a comment above a group of exception lines
# as the reason of each line in the group, so the patch also parts the
# reset hold exception from the commented reset bound by a blank line.
# exception_reason_own runs the project's stricter line-by-line check on
# the same patch.
[[fault]]
name  = "exception_reason"
patch = "tests/faults/exception_reason.patch"
fails = "exceptions:reasons"

[[fault]]
name  = "reset_exception_reasons"
patch = "tests/faults/reset_exception_reasons.patch"
fails = "exceptions:reasons"

[[fault]]
name    = "exception_reason_own"
patch   = "tests/faults/exception_reason.patch"
command = "make exception_reasons"
says    = "no reason  constraints/hunter_sync_func.sdc:"
