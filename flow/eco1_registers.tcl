# ECO REGISTERS
# Each new register of the weight-clamp flag and the register beside which it is placed. It takes that
# register's clock net (the same gate and leaf) and scan-enable net, and synthesis of the patched RTL
# must give both the same clock.
set flow(eco_neighbours) {
  u_loader.rec_clamp[0]   u_loader.rec_org_done[0]
  u_loader.rec_clamp[1]   u_loader.rec_org_done[1]
  u_seq.job_clamp         u_seq.job_big
  u_seq.queue[0][100]     u_seq.queue[0][99]
  u_seq.queue[1][100]     u_seq.queue[1][99]
  u_seq.result_clamp      u_seq.result_part
  u_ports.skid_entry0[63] u_ports.skid_entry0[62]
  u_ports.skid_entry1[63] u_ports.skid_entry1[62]
  u_ports.out_data[63]    u_ports.out_data[62]
}
# Output ports that only scan drives in the layout: synthesis ties them
set flow(eco_inserted_ports) {scan_out*}
