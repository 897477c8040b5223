module slot_mgr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  claim_req,
    output reg  [3:0]  claim_gnt,
    output reg  [4:0]  claim_slot,
    input  wire [3:0]  release_valid,
    input  wire [19:0] release_slot,
    input  wire        credit_return,
    output reg  [5:0]  credits,
    output reg         slots_idle
);

    reg  [31:0] busy;
    reg  [3:0]  last_grant;

    // a request is ignored in the cycle its grant is seen
    wire [3:0] request = claim_req & ~claim_gnt;

    // round robin, starting after the last grant
    reg  [3:0] grant;
    integer    k;

    always @(*) begin
        grant = 4'd0;
        case (last_grant)
            4'b0001: begin
                if (request[1])      grant = 4'b0010;
                else if (request[2]) grant = 4'b0100;
                else if (request[3]) grant = 4'b1000;
                else if (request[0]) grant = 4'b0001;
            end
            4'b0010: begin
                if (request[2])      grant = 4'b0100;
                else if (request[3]) grant = 4'b1000;
                else if (request[0]) grant = 4'b0001;
                else if (request[1]) grant = 4'b0010;
            end
            4'b0100: begin
                if (request[3])      grant = 4'b1000;
                else if (request[0]) grant = 4'b0001;
                else if (request[1]) grant = 4'b0010;
                else if (request[2]) grant = 4'b0100;
            end
            default: begin
                if (request[0])      grant = 4'b0001;
                else if (request[1]) grant = 4'b0010;
                else if (request[2]) grant = 4'b0100;
                else if (request[3]) grant = 4'b1000;
            end
        endcase
    end

    // lowest free slot
    reg       free_any;
    reg [4:0] free_first;

    always @(*) begin
        free_any   = 1'b0;
        free_first = 5'd0;
        for (k = 31; k >= 0; k = k - 1) begin
            if (~busy[k]) begin
                free_any   = 1'b1;
                free_first = k[4:0];
            end
        end
    end

    wire        claim = (|request) & free_any & (credits != 6'd0);
    wire [31:0] claim_mask = claim ? (32'd1 << free_first) : 32'd0;
    wire [31:0] release_mask = (release_valid[0] ? (32'd1 << release_slot[4:0]) : 32'd0) |
                               (release_valid[1] ? (32'd1 << release_slot[9:5]) : 32'd0) |
                               (release_valid[2] ? (32'd1 << release_slot[14:10]) : 32'd0) |
                               (release_valid[3] ? (32'd1 << release_slot[19:15]) : 32'd0);

    // credits saturate at 63
    reg [5:0] credits_next;

    always @(*) begin
        credits_next = credits;
        if (claim & ~credit_return)
            credits_next = credits - 6'd1;
        else if (~claim & credit_return & (credits != 6'd63))
            credits_next = credits + 6'd1;
    end


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 32'd0;
            credits    <= 6'd0;
            claim_gnt  <= 4'd0;
            last_grant <= 4'b1000;
            slots_idle <= 1'b1;
        end else begin
            busy       <= (busy & ~release_mask) | claim_mask;
            credits    <= credits_next;
            claim_gnt  <= claim ? grant : 4'd0;
            if (claim)
                last_grant <= grant;
            slots_idle <= ~(|busy);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            claim_slot <= 5'd0;
        else if (claim)
            claim_slot <= free_first;
    end

endmodule
