module token_proof_top (
    input wire         clk,
    input wire         rst_n,
    input wire         job_valid,
    input wire [63:0]  job_data,
    input wire         org_valid,
    input wire [63:0]  org_data,
    input wire         ref_valid,
    input wire [255:0] ref_data,
    input wire         res_ready,
    input wire         scan_mode
);

    // RESET IN THE FIRST CYCLE
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // BLOCK
    // scan_en is tied low, as the specification requires in the functional mode. The ring is cut
    // out by the proof script, so its clock, reset and input only need a value.
    tarija_gpm dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (clk),
        .ring_rst_n     (rst_n),
        .job_valid      (job_valid),
        .job_ready      (),
        .job_data       (job_data),
        .org_valid      (org_valid),
        .org_ready      (),
        .org_data       (org_data),
        .ref_valid      (ref_valid),
        .ref_ready      (),
        .ref_data       (ref_data),
        .res_valid      (),
        .res_ready      (res_ready),
        .res_data       (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (9'd0),
        .scan_out       ()
    );

endmodule

// TOKEN RULE OF A LANE
module lane_token_rule (
    input wire       clk,
    input wire       bc_valid,
    input wire       bc_first,
    input wire       bc_last,
    input wire       act_in,
    input wire [7:0] last_q,
    input wire [6:0] act_q
);

    reg checked = 1'b0;

    always @(posedge clk) begin
        checked <= 1'b1;
    end

    wire quiet = !bc_valid && (last_q == 8'd0);

    always @(*) begin
        if (checked) begin
            // An active row is followed by another row or by its round-end token
            assert (!quiet || (act_q == 7'd0));

            // With no row and no token in flight, a control clock edge loads what is already held
            if (quiet && (act_q == 7'd0)) begin
                assert ({last_q[6:0], bc_valid & bc_last} == last_q);
                assert ({act_q[5:0], act_in} == act_q);
                assert (!(bc_valid & bc_first));
            end
        end
    end

endmodule

bind gpm_lane lane_token_rule u_token_rule (
    .clk      (clk),
    .bc_valid (bc_valid),
    .bc_first (bc_first),
    .bc_last  (bc_last),
    .act_in   (act_in),
    .last_q   (last_q),
    .act_q    (act_q)
);
