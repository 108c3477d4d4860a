# NET FUNCTIONS
# Each net that the change reads or makes, as a function of the registers in
# its cone, checked on the routed change by make metal-check
expect _1157_ Q("select$*") and Q("write$*")
expect u_registers._0038_ Q("address[3]$*") and not (Q("address[0]$*") or Q("address[1]$*") or Q("address[2]$*") or Q("address[4]$*") or Q("address[5]$*") or Q("address[6]$*"))
expect net2511 not (Q("select$*") and not Q("write$*") and not Q("reset$*"))
expect _0123_ not Q("write_data[4]$*")
expect _1099_ not Q("u_monitor.frozen$*")
expect net2110 Q("reset$*")
expect rehearsal_read_strobe Q("select$*") and not Q("write$*") and not Q("reset$*")
expect rehearsal_frozen_next not Q("reset$*") and (Q("u_monitor.frozen$*") or (Q("spare_10_0") and not (Q("select$*") and Q("write$*") and Q("write_data[4]$*") and Q("address[3]$*") and not (Q("address[0]$*") or Q("address[1]$*") or Q("address[2]$*") or Q("address[4]$*") or Q("address[5]$*") or Q("address[6]$*")))))
expect rehearsal_status_read_n not (Q("select$*") and not Q("write$*") and not Q("reset$*") and Q("address[3]$*") and not (Q("address[0]$*") or Q("address[1]$*") or Q("address[2]$*") or Q("address[4]$*") or Q("address[5]$*") or Q("address[6]$*")))

# FROZEN STATUS BIT, CLUSTER 10
# spare_10_0 holds u_registers.frozen_seen. Its next state is
# !reset & (frozen | (frozen_seen & !(write_strobe & address == STATUS & write_data[4]))).
# Existing nets: _1157_ write_strobe, u_registers._0038_ address == STATUS,
# _0123_ !write_data[4], _1099_ !frozen, net2110 reset, spare_10_0_scan_out
# !frozen_seen (the spare's own output, which also feeds the chain).
spare_10_7   A   _1157_
spare_10_7   B   u_registers._0038_
spare_10_7   Y   rehearsal_status_write_n
spare_10_9   A   rehearsal_status_write_n
spare_10_9   B   _0123_
spare_10_9   Y   rehearsal_frozen_clear
spare_10_10  A   spare_10_0_scan_out
spare_10_10  B   rehearsal_frozen_clear
spare_10_10  Y   rehearsal_frozen_kept
spare_10_2   A   rehearsal_frozen_kept
spare_10_2   Y   rehearsal_frozen_kept_n
spare_10_11  A1  net2110
spare_10_11  A2  net2110
spare_10_11  B1  _1099_
spare_10_11  B2  rehearsal_frozen_kept_n
spare_10_11  Y   rehearsal_frozen_next
spare_10_0   D   rehearsal_frozen_next

# READ BACK AT STATUS BIT 4, CLUSTER 10
# read_data[4] takes its old next state or'ed with
# read_strobe & !reset & address == STATUS & frozen_seen.
# The lane has read_strobe & !reset only as its complement (net2511), so one
# more inverter makes it. u_registers._0182_ is the old next state.
spare_10_4   A   net2511
spare_10_4   Y   rehearsal_read_strobe
spare_10_8   A   rehearsal_read_strobe
spare_10_8   B   u_registers._0038_
spare_10_8   Y   rehearsal_status_read_n
spare_10_3   A   u_registers._0182_
spare_10_3   Y   rehearsal_read_data_n
spare_10_12  A1  rehearsal_status_read_n
spare_10_12  A2  spare_10_0_scan_out
spare_10_12  B1  rehearsal_read_data_n
spare_10_12  B2  rehearsal_read_data_n
spare_10_12  Y   rehearsal_read_data_next
u_registers.read_data[4]$_SDFF_PP0_  D  rehearsal_read_data_next
