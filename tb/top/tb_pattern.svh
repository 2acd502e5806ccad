// ============================================================================
// tb_pattern.svh : payload and background patterns shared with the model
// ============================================================================

function automatic logic [31:0] mix32(input logic [31:0] value);
  logic [31:0] x;
  x = value;
  x = x ^ (x >> 15);
  x = x * 32'h2C1B3C6D;
  x = x ^ (x >> 12);
  x = x * 32'h297A2D39;
  x = x ^ (x >> 15);
  return x;
endfunction

function automatic logic [7:0] payload_byte(input int port, input logic [15:0] write_id,
                                            input logic [31:0] offset);
  logic [31:0] seed;
  seed = 32'(port) * 32'h9E3779B1 + 32'(write_id) * 32'h85EBCA6B;
  return mix32(seed + offset * 32'h27D4EB2F) & 8'hFF;
endfunction

function automatic logic [63:0] background_word(input logic [31:0] word_addr);
  return {mix32(word_addr * 2 + 1 + 32'h5A5A5A5A), mix32(word_addr * 2 + 32'h5A5A5A5A)};
endfunction

function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
  logic [31:0] c;
  c = crc ^ {24'h0, data};
  for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
  return c;
endfunction
