module fts_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // kogge-stone prefix tree, carry in folded into bit 0
  assign half_sum = a ^ b;

  always_comb begin
    generate_level[0] = a & b;
    propagate_level[0] = half_sum;
    generate_level[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    for (int level = 1; level <= LEVELS; level++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (bit_index >= (1 << (level - 1))) begin
          generate_level[level][bit_index] = generate_level[level-1][bit_index] | (propagate_level[level-1][bit_index] & generate_level[level-1][bit_index-(1<<(level-1))]);
          propagate_level[level][bit_index] = propagate_level[level-1][bit_index] & propagate_level[level-1][bit_index-(1<<(level-1))];
        end else begin
          generate_level[level][bit_index] = generate_level[level-1][bit_index];
          propagate_level[level][bit_index] = propagate_level[level-1][bit_index];
        end
      end
    end
  end

  assign carry = {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
