# Parts of the sign-off configuration that every grade and revision shares: the macros, the unread
# inputs and the clock-domain crossings. Each configuration names the design file of its grade.
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]",
         "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]", "smp_data[30]", "smp_data[31]"]
reason = "sample words leave bits 31:30 reserved; the registers are word aligned and CTRL holds only the cap (bits 2:0) and the enable (bit 8); the slave registers its select at the setup phase and waits on its own, so the enable phase needs no input"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs.acknowledge_reg"]
reason = "level request (pclk to clk) and acknowledge (clk to pclk) of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through the pclk reset synchronizer; of what the synchronizer clears at once, only apb_pready and apb_pslverr are outputs, and the APB interface's registers take the reset status as a synchronous reset from its sample at a pclk edge (make check-presetn)"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.sync_out_reg"]
modes = ["func"]
reason = "the clk domain's reset status enters pclk as the asynchronous reset of a pclk reset synchronizer, so it is asserted at once and released two pclk edges later"

[[crossing]]
scheme = "qualified"
from = ["u_regs.word_write_reg", "u_regs.word_select[*]_reg", "u_regs.word_data[*]_reg"]
reason = "access word, loaded with the request at a pclk edge from registers that change only at pclk edges, presetn included, and held from before the request rises until the acknowledge is seen; the clk side reads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot[*]_reg"]
reason = "snapshot, captured before the acknowledge rises and held until the request falls; the pclk side loads it only once the synchronized acknowledge is high"

# The clock gating rules find the gate cells and macros by their RTL instance names, which the
# gate-level netlists spell differently, so they run in a bench of their own and not in gatesim.
[[extra_bench]]
top = "aisd_tb"
files = ["tb/aisd_tb.sv", "tb/aisd_gate_check.sv"]
plusargs = ["+test=resets +seed=1", "+test=resets +seed=2", "+test=engines", "+test=backtoback"]
