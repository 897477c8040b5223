module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire push = in_valid & in_ready;
    wire out_load = out_ready | ~out_valid;
    wire out_take = out_load & (skid_valid | push);
    wire skid_take = push & ~out_load;
    wire gclk_out;
    wire gclk_skid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready   <= 1'b0;
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load)
                out_valid <= skid_valid | push;
            if (skid_take)
                skid_valid <= 1'b1;
            else if (out_load)
                skid_valid <= 1'b0;
            in_ready <= ~(skid_take | (skid_valid & ~out_load));
        end
    end

    clock_gate u_gate_out (.clk(clk), .enable(out_take), .test_enable(scan_en), .gated_clk(gclk_out));
    clock_gate u_gate_skid (.clk(clk), .enable(skid_take), .test_enable(scan_en), .gated_clk(gclk_skid));

    always @(posedge gclk_out or negedge rst_n) begin
        if (!rst_n)
            out_data <= {WIDTH{1'b0}};
        else
            out_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge gclk_skid or negedge rst_n) begin
        if (!rst_n)
            skid_data <= {WIDTH{1'b0}};
        else
            skid_data <= in_data;
    end

endmodule
