# Ports of pause_patch on release 1.3.1's netlist
#
# pin: the net on that pin; drive: the port's net replaces the net on that
# pin; function: the one net computing the expression over registers' Q
# values, r("name"); takeover: the port's net takes every load of the other
# port's net; dominates: every path from those registers reaches state only
# through the port's net.
clk               clock     core_clk
op_n[0]           pin       u_config.op_q[0]/QN
op_n[1]           pin       u_config.op_q[1]/QN
op_n[2]           pin       u_config.op_q[2]/QN
reply_valid_n     pin       u_config.reply_valid_q/QN
data_n            pin       u_config.data_q[0]/QN
reset_n           pin       u_config.reset_q/QN
reject_kind       pin       u_config.reply_kind_q[1]/D
reply_kind        drive     u_config.reply_kind_q[1]/D

# Full: the write pointer against the read pointer's copy, top two bits apart
fifo_full         function  (r("u_req_fifo.wr_gray[3]") ^ r("u_req_fifo.u_rd_to_wr.q[3]")) & (r("u_req_fifo.wr_gray[2]") ^ r("u_req_fifo.u_rd_to_wr.q[2]")) & ~(r("u_req_fifo.wr_gray[1]") ^ r("u_req_fifo.u_rd_to_wr.q[1]")) & ~(r("u_req_fifo.wr_gray[0]") ^ r("u_req_fifo.u_rd_to_wr.q[0]"))
dominates         fifo_full u_req_fifo.u_rd_to_wr.q[*]
fifo_full_paused  takeover  fifo_full
