module dpd_product_1g2 #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [WIDTH-1:0]   sum,
  output logic        [WIDTH-1:0]   carry
);

  // b is recoded into radix-4 digits in -2..2; a row holds d a in A_WIDTH + 1 bits
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;

  // The correction bit of the last digit shares the constant row where that row is still zero, else it takes a
  // row of its own.
  localparam bit SHARED_CORRECTION = 2 * (DIGITS - 1) < ROW_WIDTH - 1;
  localparam int ROWS = SHARED_CORRECTION ? DIGITS + 1 : DIGITS + 2;
  localparam int LEVELS = levels(ROWS);

  // Every row's sign bit is stored inverted, which adds 2^(ROW_WIDTH - 1) at its place; the constant row takes
  // the sum of those back, so that no row is sign-extended.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // Bits of sum and carry that no input can change are driven by their constants, so that no register holds a
  // constant. They are found by the same rows and compressor levels as the generate loops below.
  localparam logic [WIDTH-1:0] SUM_ONES = known_bits(1'b0, 1'b1);
  localparam logic [WIDTH-1:0] SUM_ZEROS = known_bits(1'b0, 1'b0);
  localparam logic [WIDTH-1:0] CARRY_ONES = known_bits(1'b1, 1'b1);
  localparam logic [WIDTH-1:0] CARRY_ZEROS = known_bits(1'b1, 1'b0);

  logic [2*DIGITS:0]  recoded;
  logic [DIGITS-1:0]  negative;
  logic [WIDTH-1:0]   rows [ROWS];
  logic [WIDTH-1:0]   last [ROWS];

  assign recoded = {(2 * DIGITS)'(b), 1'b0};

  // partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]           triple;
    logic                 one;
    logic                 two;
    logic [ROW_WIDTH-1:0] selected;
    logic [ROW_WIDTH-1:0] row;
    logic [WIDTH-1:0]     placed;
    logic [WIDTH-1:0]     correction;

    assign triple = recoded[2*digit+2:2*digit];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[digit] = triple[2];
    assign selected = ({ROW_WIDTH{one}} & {a[A_WIDTH-1], a}) | ({ROW_WIDTH{two}} & {a, 1'b0});
    assign row = selected ^ {ROW_WIDTH{triple[2]}};
    assign placed = WIDTH'({~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * digit);

    // a negative digit's +1 goes into the next row's empty columns
    if (digit == 0) begin : g_first
      assign correction = '0;
    end else begin : g_next
      assign correction = WIDTH'(negative[digit-1]) << (2 * digit - 2);
    end

    assign rows[digit] = placed | correction;
  end

  if (SHARED_CORRECTION) begin : g_shared
    assign rows[DIGITS] = SIGN_CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end else begin : g_separate
    assign rows[DIGITS] = SIGN_CONSTANT;
    assign rows[DIGITS+1] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  // carry-save reduction, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] given [ROWS];
    logic [WIDTH-1:0] reduced [ROWS];

    if (level == 0) begin : g_first
      assign given = rows;
    end else begin : g_next
      assign given = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = given[3*group];
      assign y = given[3*group+1];
      assign z = given[3*group+2];
      assign reduced[2*group] = x ^ y ^ z;
      assign reduced[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
      assign reduced[rest-GROUPS] = given[rest];
    end

    for (genvar unused = COUNT - GROUPS; unused < ROWS; unused++) begin : g_unused
      assign reduced[unused] = '0;
    end
  end

  if (LEVELS == 0) begin : g_two_rows
    assign last = rows;
  end else begin : g_reduced
    assign last = g_level[LEVELS-1].reduced;
  end

  // sum bits, registered or constant
  for (genvar position = 0; position < WIDTH; position++) begin : g_sum
    if (SUM_ONES[position] || SUM_ZEROS[position]) begin : g_constant
      assign sum[position] = SUM_ONES[position];
    end else begin : g_register
      logic held;

      always_ff @(posedge clk) begin
        held <= last[0][position];
      end

      assign sum[position] = held;
    end
  end

  // carry bits, registered or constant
  for (genvar position = 0; position < WIDTH; position++) begin : g_carry
    if (CARRY_ONES[position] || CARRY_ZEROS[position]) begin : g_constant
      assign carry[position] = CARRY_ONES[position];
    end else begin : g_register
      logic held;

      always_ff @(posedge clk) begin
        held <= last[1][position];
      end

      assign carry[position] = held;
    end
  end

  function automatic int rows_at(input int first, input int level);
    int count;
    count = first;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels(input int first);
    int count;
    int level;
    count = first;
    level = 0;
    while (count > 2) begin
      count = count - count / 3;
      level++;
    end
    return level;
  endfunction

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * digit));
    end
    return constant;
  endfunction

  // Each row is followed as the bits known to be one and those known to be zero. The rest are data.
  function automatic logic [WIDTH-1:0] known_bits(input bit carry_word, input bit value);
    logic [WIDTH-1:0] ones [ROWS];
    logic [WIDTH-1:0] zeros [ROWS];
    logic [WIDTH-1:0] reduced_ones [ROWS];
    logic [WIDTH-1:0] reduced_zeros [ROWS];
    logic [WIDTH-1:0] known;
    logic [WIDTH-1:0] parity;
    logic [WIDTH-1:0] correction;
    int               count;
    int               groups;

    // partial products and corrections are data, the rest of a row is zero
    for (int digit = 0; digit < DIGITS; digit++) begin
      ones[digit] = '0;
      zeros[digit] = ~(WIDTH'({ROW_WIDTH{1'b1}}) << (2 * digit));
      if (digit > 0) begin
        zeros[digit] = zeros[digit] & ~(WIDTH'(1) << (2 * digit - 2));
      end
    end

    // constant row and the last digit's correction
    correction = WIDTH'(1) << (2 * DIGITS - 2);
    ones[DIGITS] = SIGN_CONSTANT;
    zeros[DIGITS] = ~SIGN_CONSTANT;
    if (SHARED_CORRECTION) begin
      ones[DIGITS] = ones[DIGITS] & ~correction;
      zeros[DIGITS] = zeros[DIGITS] & ~correction;
    end else begin
      ones[DIGITS+1] = '0;
      zeros[DIGITS+1] = ~correction;
    end

    // compressor levels
    for (int level = 0; level < LEVELS; level++) begin
      count = rows_at(ROWS, level);
      groups = count / 3;
      for (int row = 0; row < ROWS; row++) begin
        reduced_ones[row] = '0;
        reduced_zeros[row] = '1;
      end

      // x ^ y ^ z is known where all three are known. The majority is known where two inputs are known and equal,
      // which is where two are known ones or two are known zeros.
      for (int group = 0; group < groups; group++) begin
        known = (ones[3*group] | zeros[3*group]) & (ones[3*group+1] | zeros[3*group+1])
              & (ones[3*group+2] | zeros[3*group+2]);
        parity = ones[3*group] ^ ones[3*group+1] ^ ones[3*group+2];
        reduced_ones[2*group] = known & parity;
        reduced_zeros[2*group] = known & ~parity;
        reduced_ones[2*group+1] = majority(ones[3*group], ones[3*group+1], ones[3*group+2]) << 1;
        reduced_zeros[2*group+1] = (majority(zeros[3*group], zeros[3*group+1], zeros[3*group+2]) << 1) | WIDTH'(1);
      end

      for (int rest = 3 * groups; rest < count; rest++) begin
        reduced_ones[rest-groups] = ones[rest];
        reduced_zeros[rest-groups] = zeros[rest];
      end
      ones = reduced_ones;
      zeros = reduced_zeros;
    end

    if (carry_word) begin
      return value ? ones[1] : zeros[1];
    end
    return value ? ones[0] : zeros[0];
  endfunction

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                input logic [WIDTH-1:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

endmodule
