[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
# the kit's reference Liberty: the flow platform's copy gives A_DOUT a max_capacitance of 6.4e-14 pF
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# the kit's reference Liberty: the flow platform's copy gives A_DOUT a max_capacitance of 6.4e-14 pF
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcu_bist.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[decks]
extra_rules = false

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 2.75]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, and htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE or BUSY"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, released through the sample domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.request", "u_cdc_config.acknowledge", "u_record_read.request", "u_record_read.acknowledge", "u_report_fifo.write_gray", "u_report_fifo.read_gray", "u_overflow_count.count_gray", "u_order_count.count_gray", "u_lost_count.count_gray"]
reason = "four-phase handshakes and Gray-coded FIFO pointers and event counters, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_reset.u_sync.stage2", "u_fabric_reset.u_sync.stage2"]
reason = "each domain's synchronized reset tells the other domain that it is down, through a two-stage synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.transfer", "u_ahb.record_select", "u_record_read.held", "u_report_fifo.g_entry[*].word"]
reason = "held data: the configuration transfer, the record index and the captured record stay stable from before their request is raised until it is acknowledged, and a FIFO word is read only after its write pointer has passed the synchronizer"

[[retimed]]
registers = ["u_output.stage_valid*", "u_output.stage_blank*", "u_output.blank_delay*"]
reason = "synthesis keeps every register of the output stage under its own name, but without this entry the rtl check finds these one-bit valid and blank pipeline registers, and the valid, blank and channel outputs that they feed, different from the RTL. The equivalence check proves the final netlist equal to the RTL."
