// One bank of flag bits with set and clear ports, clocked in gated groups.
module crb_flag_bank #(
  parameter int DEPTH = 256,
  parameter int SETS = 1,
  parameter int GROUP = 32
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [SETS-1:0]                      set_valid,
  input  logic [SETS-1:0][$clog2(DEPTH)-1:0]   set_address,
  input  logic                                 clear_valid,
  input  logic [$clog2(DEPTH)-1:0]             clear_address,
  output logic [DEPTH-1:0]                     flags
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int GROUPS = DEPTH / GROUP;

  // LOW ADDRESS DECODE
  // Shared by every group, so each flag needs one gate per port on top.
  logic [SETS-1:0][GROUP-1:0] set_member;
  logic [GROUP-1:0] clear_member;

  always_comb begin
    for (int port = 0; port < SETS; port++) begin
      for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
        set_member[port][bit_index] = set_address[port][GROUP_BITS-1:0] == GROUP_BITS'(bit_index);
      end
    end
    for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
      clear_member[bit_index] = clear_address[GROUP_BITS-1:0] == GROUP_BITS'(bit_index);
    end
  end

  // GROUPS
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [SETS-1:0] set_here;
    logic clear_here;
    logic enable;
    logic clock_group;
    logic [GROUP-1:0] set_hit;
    logic [GROUP-1:0] clear_hit;
    logic [GROUP-1:0] flags_q;

    always_comb begin
      for (int port = 0; port < SETS; port++) begin
        set_here[port] = set_valid[port] && set_address[port][ADDRESS_BITS-1:GROUP_BITS] == (ADDRESS_BITS-GROUP_BITS)'(group);
      end
    end

    assign clear_here = clear_valid && clear_address[ADDRESS_BITS-1:GROUP_BITS] == (ADDRESS_BITS-GROUP_BITS)'(group);
    assign enable = |set_here || clear_here || !rst_n;

    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .clk_gated   (clock_group)
    );

    always_comb begin
      for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
        set_hit[bit_index] = 1'b0;
        for (int port = 0; port < SETS; port++) begin
          set_hit[bit_index] = set_hit[bit_index] || (set_here[port] && set_member[port][bit_index]);
        end
        clear_hit[bit_index] = clear_here && clear_member[bit_index];
      end
    end

    always_ff @(posedge clock_group) begin
      if (!rst_n) begin
        flags_q <= '0;
      end else begin
        flags_q <= (flags_q & ~clear_hit) | set_hit;
      end
    end

    assign flags[group*GROUP +: GROUP] = flags_q;
  end

endmodule
