# ------------------------------------------------------------------------------
# atvd.shared.toml
# Sign-off settings common to atvd and its ECO
# ------------------------------------------------------------------------------

include = "signoff/atvd.limits.toml"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/atvd_func.sdc", "constraints/atvd_func_scan.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/atvd_scan.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------
# The specification budgets the scan ports in scan mode only. In functional
# mode they carry nothing, and the second functional SDC gives them a quarter
# of their domain's period, the share that scan mode gives.

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 25]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 25]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
# The kit's extra rule decks are left out, as at a release. On the r06 layout
# one of them alone ran for over two hours on one thread, and the other five
# and the main rules found no marker.

[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
to     = ["u_reg_port.u_req_sync.stage"]
reason = "four-phase request from outside, two stages into clk_dsp"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_wdata", "reg_write"]
reason = "bundled with reg_req and held while it is high; captured only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_fifo.read_gray", "u_adc_fifo.write_gray",
          "u_cvbs_fifo.read_gray", "u_cvbs_fifo.write_gray",
          "u_aud_fifo.read_gray", "u_aud_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cvbs_fifo.g_restart.request", "u_cvbs_fifo.g_restart.grant", "u_cvbs_fifo.g_restart.arm",
          "u_aud_fifo.g_restart.request", "u_aud_fifo.g_restart.grant", "u_aud_fifo.g_restart.arm"]
reason = "restart handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_adc_capture.u_drop_sync.src_gray", "u_vid_out.u_repeat_sync.src_gray"]
reason = "event counts carried to clk_dsp as Gray counts for the drop and slip counters"

[[crossing]]
scheme = "reset"
from   = ["valid_clk_adc", "valid_clk_vid", "valid_clk_aud"]
reason = "a dropped valid flag asserts its domain reset at once; release through the domain's own two stages"

[[crossing]]
scheme = "reset"
from   = ["u_regs.soft_reset_adc", "u_regs.soft_reset_vid", "u_regs.soft_reset_aud",
          "u_reset.u_adc_sync.stage[1]", "u_reset.u_vid_sync.stage[1]", "u_reset.u_aud_sync.stage[1]"]
reason = "soft reset levels and valid synchronizer outputs assert a domain reset asynchronously; release is synchronized"

[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
modes    = ["func"]
gated_by = ["u_reset.soft_hold"]
reason   = "chip reset asserts asynchronously everywhere; every release passes a two-stage synchronizer, and the dsp soft reset holds the regional copies through soft_hold"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan"]
reason = "test_mode bypasses every reset synchronizer, so rst_n drives the reset pins directly; the scan SDC times it to them"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "CONTROL is the only register that stores write data, and bits 7 and 15 to 12 hold no field there (they read 0), so those write-data bits are never used"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_*", "scan_out_*"]
stage  = "layout"
reason = "the chains are stitched after placement, so the RTL's scan outputs are tied low and its scan inputs unread; scan_en, which also drives the clock gates' test enables, is low in every functional run"

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "channel_fir_rom"
text   = ["default: coefficient <= 16'sd0;"]
reason = "the folded address of 32 taps is at most 15, so every value has its own item and the default is never selected"
