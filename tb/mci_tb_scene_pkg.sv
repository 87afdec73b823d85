`timescale 1ns/1ps

package mci_tb_scene_pkg;

  // Picture content and vector styles
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_MOTION = 1;     // textured frames, whole-pixel motion per block
  localparam int CONTENT_FLAT = 2;       // flat luma in each frame, random chroma
  localparam int CONTENT_EXTREME = 3;    // values around the clipping levels
  localparam int CONTENT_RAMP = 4;
  localparam int CONTENT_FILE = 5;

  localparam int VECTORS_RANDOM = 0;
  localparam int VECTORS_MOTION = 1;     // one candidate of each set is the block's motion
  localparam int VECTORS_EXTREME = 2;
  localparam int VECTORS_WIDE = 3;       // whole raw range, so that clamping acts
  localparam int VECTORS_LARGE = 4;

  typedef struct {
    int stripes;
    int groups;
    int rows;
    int phase;
    int threshold;
    int penalty0;
    int penalty1;
    int penalty2;
    int penalty3;
    int content;
    int vectors;
    int seed;
    int delta;                           // next-frame luma offset of flat content
    bit noise;                           // random values in ignored and reserved bits
    int number;                          // picture number on the start word and beat, modulo 16
    int cut_rows;                        // rows of stripe 0 sent and modelled, 0 for the whole picture
  } picture_t;

  // Source frames and candidate sets of the generated pictures, defined at every
  // picture position so that overlapping stripe windows agree.
  class mci_tb_scene;

    int levels [13] = '{0, 1, 63, 64, 65, 939, 940, 941, 959, 960, 961, 1022, 1023};
    int extreme_x [13] = '{-128, -65, -64, -63, -48, -1, 0, 1, 48, 63, 64, 65, 127};
    int extreme_y [11] = '{-64, -49, -48, -47, -1, 0, 1, 47, 48, 49, 63};

    function int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
      int unsigned h;
      h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ d * 32'h27D4EB2F;
      h ^= h >> 15;
      h *= 32'h2C1B3C6D;
      h ^= h >> 12;
      h *= 32'h297A2D39;
      h ^= h >> 15;
      return h;
    endfunction

    function int pick(int unsigned h, int count);
      return int'(h % count);
    endfunction

    function void block_motion(int seed, int bx, int by, output int mx, output int my);
      int unsigned h;
      h = mix(seed, bx, by, 32'd77);
      mx = pick(h, 21) - 10;
      my = pick(h >> 8, 17) - 8;
    endfunction

    function logic [19:0] texture(int seed, int x, int y);
      int unsigned h;
      h = mix(seed, x, y, 32'd5);
      return {h[29:20], h[9:0]};
    endfunction

    function logic [19:0] source_pixel(picture_t p, int frame, int x, int y);
      int unsigned h;
      int mx;
      int my;
      int level;
      h = mix(p.seed, frame, x, y);
      case (p.content)
        CONTENT_MOTION: begin
          if (frame == 0) return texture(p.seed, x, y);
          block_motion(p.seed, x >>> 5, y >>> 5, mx, my);
          return texture(p.seed, x - mx, y - my);
        end
        CONTENT_FLAT: begin
          level = 300 + pick(p.seed, 200) + (frame == 1 ? p.delta : 0);
          return {h[19:10], 10'(level)};
        end
        CONTENT_EXTREME: return {10'(levels[pick(h, 13)]), 10'(levels[pick(h >> 8, 13)])};
        CONTENT_RAMP: begin
          level = (x * 5 + y * 3 + frame * 11 + p.seed) % 900;
          if (level < 0) level += 900;
          return {10'(1000 - level), 10'(level + 60)};
        end
        default: return h[19:0];
      endcase
    endfunction

    function logic [31:0] candidate_slot(picture_t p, int bx, int by, int c, int true_slot);
      int unsigned h;
      int vx;
      int vy;
      int mx;
      int my;
      h = mix(p.seed ^ 32'h5A5A, bx, by, c);
      case (p.vectors)
        VECTORS_MOTION: begin
          block_motion(p.seed, bx, by, mx, my);
          vx = 4 * mx;
          vy = 4 * my;
          if (c != true_slot) begin
            vx += pick(h, 17) - 8;
            vy += pick(h >> 8, 17) - 8;
          end
        end
        VECTORS_EXTREME: begin
          vx = extreme_x[pick(h, 13)];
          vy = extreme_y[pick(h >> 8, 11)];
        end
        VECTORS_WIDE: begin
          vx = pick(h, 256) - 128;
          vy = pick(h >> 8, 128) - 64;
        end
        VECTORS_LARGE: begin
          vx = (h[20] ? -1 : 1) * (40 + pick(h, 25));
          vy = (h[21] ? -1 : 1) * (30 + pick(h >> 8, 19));
        end
        default: begin
          vx = pick(h, 129) - 64;
          vy = pick(h >> 8, 97) - 48;
        end
      endcase
      return {p.noise ? h[31:15] : 17'd0, 7'(vy), 8'(vx)};
    endfunction

    function logic [255:0] fill_word(picture_t p, int frame, int stripe, int row_pair, int word_column, bit start);
      logic [255:0] word;
      int x;
      x = 4 * p.groups * stripe - 18 + 6 * word_column;
      word = '0;
      for (int j = 0; j < 6; j++) begin
        word[20 * j +: 20] = source_pixel(p, frame, x + j, 2 * row_pair - 14);
        word[120 + 20 * j +: 20] = source_pixel(p, frame, x + j, 2 * row_pair - 13);
      end
      word[243:240] = start ? 4'(p.number) : 4'(word_column);
      word[254:244] = 11'(row_pair);
      word[255] = start;
      return word;
    endfunction

    function logic [127:0] candidate_beat(picture_t p, int bx, int by, bit start);
      logic [127:0] beat;
      int unsigned h;
      int true_slot;
      h = mix(p.seed ^ 32'hC0DE, bx, by, 32'd9);
      true_slot = 1 + pick(h, 3);
      for (int c = 1; c < 4; c++) beat[32 * c +: 32] = candidate_slot(p, bx, by, c, true_slot);
      beat[31:0] = p.noise ? h : 32'd0;
      beat[22:16] = 7'(bx);
      beat[31] = start;
      if (start) beat[26:23] = 4'(p.number);
      return beat;
    endfunction

  endclass

endpackage
