package cfe_tb_pkg;

  localparam int CHANNELS = 4;
  localparam int SIDE = 32;
  localparam int BEATS = 512;
  localparam int RECORD_BEATS = 13;
  localparam int FULL_SCALE = 4095;
  localparam int REVISION = 4;

  // tile kinds of the pixel generator shared with the Python model
  localparam int CELL = 0;
  localparam int UNIFORM = 1;
  localparam int CHECKER = 2;
  localparam int NOISE = 3;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] COMMIT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] K = 12'h010;
  localparam bit [11:0] BG0 = 12'h014;
  localparam bit [11:0] SPOT01 = 12'h024;
  localparam bit [11:0] SPOT23 = 12'h028;
  localparam bit [11:0] QUANT0 = 12'h02C;
  localparam bit [11:0] TILES = 12'h040;
  localparam bit [11:0] DROPS = 12'h044;

  typedef struct packed {
    logic [7:0]        seq;
    logic              restart;
    logic [2:0]        bg_shift;
    logic [3:0][7:0]   k;
    logic [3:0][11:0]  mean;
    logic [3:0][11:0]  dev;
    logic [3:0][11:0]  spot;
    logic [3:0][11:0]  offset;
    logic [3:0][3:0]   shift;
  } config_t;

  class Tile;
    bit [15:0] tag;
    int pixel [CHANNELS][SIDE][SIDE];
    realtime first_time;
  endclass

  class Result;
    int threshold [CHANNELS];
    bit dilated [CHANNELS][SIDE][SIDE];
    int area [CHANNELS];
    longint intensity [CHANNELS];
    longint squares [CHANNELS];
    int peak [CHANNELS];
    int spots [CHANNELS];
    int pairs [CHANNELS];
    longint contrast [CHANNELS];
    longint energy [CHANNELS];
    longint homogeneity [CHANNELS];
    bit [CHANNELS-1:0] clipped;
    bit [CHANNELS-1:0] edge_flags;
    bit [63:0] record [RECORD_BEATS];
  endclass

  class Background;
    int mean [CHANNELS];
    int dev [CHANNELS];
    bit loaded;
  endclass

  // configuration

  function automatic bit [31:0] register_default(bit [11:0] address);
    case (address)
      CTRL: return 32'h0000_0003;
      K: return 32'h3030_3030;
      12'h014, 12'h018, 12'h01C, 12'h020: return 32'h0020_0100;
      SPOT01, SPOT23: return 32'h0800_0800;
      12'h02C, 12'h030, 12'h034, 12'h038: return 32'h0009_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_fields(bit [11:0] address);
    case (address)
      CTRL: return 32'h0000_0007;
      K: return 32'hFFFF_FFFF;
      12'h014, 12'h018, 12'h01C, 12'h020: return 32'h0FFF_0FFF;
      SPOT01, SPOT23: return 32'h0FFF_0FFF;
      12'h02C, 12'h030, 12'h034, 12'h038: return 32'h000F_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_staged(bit [11:0] address);
    return address >= CTRL && address <= 12'h038 && address != COMMIT && address != STATUS;
  endfunction

  function automatic bit is_mapped(bit [11:0] address, bit [2:0] size);
    bit [11:0] word;
    word = address & 12'hFFC;
    return size <= 2 && (word <= 12'h038 || word == TILES || word == DROPS);
  endfunction

  function automatic config_t make_config(bit [31:0] staged [16], int seq, bit restart);
    config_t cfg;
    cfg.seq = 8'(seq);
    cfg.restart = restart;
    cfg.bg_shift = staged[CTRL >> 2][2:0];
    for (int c = 0; c < CHANNELS; c++) begin
      cfg.k[c] = staged[K >> 2][8*c +: 8];
      cfg.mean[c] = staged[(BG0 >> 2) + c][11:0];
      cfg.dev[c] = staged[(BG0 >> 2) + c][27:16];
      cfg.spot[c] = staged[(c < 2 ? SPOT01 : SPOT23) >> 2][16*(c & 1) +: 12];
      cfg.offset[c] = staged[(QUANT0 >> 2) + c][11:0];
      cfg.shift[c] = staged[(QUANT0 >> 2) + c][19:16];
    end
    return cfg;
  endfunction

  // Loop bounds are members rather than constants, so that simulators keep the loops instead of
  // unrolling them at every call.
  class TileModel;
    int side = SIDE;
    int channels = CHANNELS;

    // pixel generator

    function bit [31:0] mix(bit [31:0] value);
      value = value ^ (value >> 16);
      value = value * 32'h7FEB352D;
      value = value ^ (value >> 15);
      value = value * 32'h846CA68B;
      value = value ^ (value >> 16);
      return value;
    endfunction

    function bit [31:0] pixel_hash(bit [31:0] seed, int channel, int row, int column);
      bit [31:0] place;
      place = (channel << 10) | (row << 5) | column;
      return mix(seed ^ mix(place));
    endfunction

    function void generate_tile(Tile tile, int kind, int a, int b, bit [31:0] seed);
      bit [31:0] params;
      bit [31:0] noise;
      int centre_row;
      int centre_col;
      int radius2;
      int amplitude;
      int level;
      int value;
      int distance2;
      params = mix(seed ^ 32'hA5A50000);
      centre_row = 6 + int'(params & 15);
      centre_col = 6 + int'((params >> 4) & 15);
      radius2 = 20 + int'((params >> 8) & 63);
      for (int c = 0; c < channels; c++) begin
        amplitude = b + int'(mix(seed ^ (32'h100 + c)) & 1023);
        level = a + 40 * c;
        for (int r = 0; r < side; r++) begin
          for (int x = 0; x < side; x++) begin
            noise = pixel_hash(seed, c, r, x);
            case (kind)
              UNIFORM: value = a;
              CHECKER: value = ((r + x) & 1) ? b : a;
              NOISE: value = int'(noise & 12'hFFF);
              default: begin
                value = level + int'(noise & 63);
                distance2 = (r - centre_row) * (r - centre_row) + (x - centre_col) * (x - centre_col);
                if (distance2 < radius2)
                  value += amplitude - (amplitude * distance2) / radius2;
                if (((noise >> 8) & 63) == 0)
                  value += 200 + int'((noise >> 14) & 1023);
              end
            endcase
            tile.pixel[c][r][x] = (value > 4095) ? 4095 : value;
          end
        end
      end
    endfunction

    function bit [95:0] tile_beat(Tile tile, int n);
      bit [95:0] word;
      int r;
      int x;
      r = n / 16;
      x = 2 * (n % 16);
      word = '0;
      for (int c = 0; c < channels; c++) begin
        word[24*c +: 12] = 12'(tile.pixel[c][r][x]);
        word[24*c + 12 +: 12] = 12'(tile.pixel[c][r][x + 1]);
      end
      return word;
    endfunction

    function void put_beat(Tile tile, int n, bit [95:0] word);
      int r;
      int x;
      r = n / 16;
      x = 2 * (n % 16);
      for (int c = 0; c < channels; c++) begin
        tile.pixel[c][r][x] = int'(word[24*c +: 12]);
        tile.pixel[c][r][x + 1] = int'(word[24*c + 12 +: 12]);
      end
    endfunction

    // processing of one accepted tile

    function int threshold_of(int mean, int dev, int k);
      int sum;
      sum = mean + ((k * dev) >> 4);
      return (sum > 4095) ? 4095 : sum;
    endfunction

    function int weight(int distance);
      case (distance)
        0: return 256;
        1: return 128;
        2: return 85;
        3: return 64;
        4: return 51;
        5: return 43;
        6: return 37;
        7: return 32;
        8: return 28;
        default: return 26;
      endcase
    endfunction

    function bit in_tile(int r, int x);
      return r >= 0 && r < side && x >= 0 && x < side;
    endfunction

    // the bench sets reload for a tile whose start uses a restart commit
    function Result process_tile(Tile tile, config_t cfg, Background background, bit reload, int levels, int index);
      Result result;
      bit raw [SIDE][SIDE];
      int level [SIDE][SIDE];
      int counts [10][10];
      int mean;
      int dev;
      int limit;
      longint border_sum;
      longint deviation_sum;
      int m;
      int d;
      int p;
      int difference;
      bit any;
      bit greatest;
      int low;
      int high;

      result = new;
      result.clipped = '0;
      result.edge_flags = '0;
      if (!background.loaded || reload) begin
        for (int c = 0; c < channels; c++) begin
          background.mean[c] = int'(cfg.mean[c]);
          background.dev[c] = int'(cfg.dev[c]);
        end
        background.loaded = 1;
      end

      for (int c = 0; c < channels; c++) begin
        mean = background.mean[c];
        dev = background.dev[c];
        limit = threshold_of(mean, dev, int'(cfg.k[c]));
        result.threshold[c] = limit;

        border_sum = 0;
        deviation_sum = 0;
        for (int r = 0; r < side; r++) begin
          for (int x = 0; x < side; x++) begin
            p = tile.pixel[c][r][x];
            raw[r][x] = p > limit;
            if (p == FULL_SCALE)
              result.clipped[c] = 1;
            if (r == 0 || r == SIDE - 1 || x == 0 || x == SIDE - 1) begin
              border_sum += p;
              deviation_sum += (p > mean) ? p - mean : mean - p;
            end
          end
        end

        // running background, shifts floor toward minus infinity
        m = int'((528 * border_sum) >>> 16);
        d = int'((528 * deviation_sum) >>> 16);
        difference = m - mean;
        background.mean[c] = mean + (difference >>> int'(cfg.bg_shift));
        difference = d - dev;
        background.dev[c] = dev + (difference >>> int'(cfg.bg_shift));

        // dilation, levels, accumulators and spots
        for (int r = 0; r < side; r++) begin
          for (int x = 0; x < side; x++) begin
            any = 0;
            for (int i = -1; i <= 1; i++)
              for (int j = -1; j <= 1; j++)
                if (in_tile(r + i, x + j) && raw[r + i][x + j])
                  any = 1;
            result.dilated[c][r][x] = any;
            if (any && (r == 0 || r == SIDE - 1 || x == 0 || x == SIDE - 1))
              result.edge_flags[c] = 1;
            p = tile.pixel[c][r][x] - int'(cfg.offset[c]);
            if (p < 0)
              p = 0;
            p = p >> int'(cfg.shift[c]);
            level[r][x] = (p > levels - 1) ? levels - 1 : p;
          end
        end

        result.area[c] = 0;
        result.intensity[c] = 0;
        result.squares[c] = 0;
        result.peak[c] = 0;
        result.spots[c] = 0;
        for (int r = 0; r < side; r++) begin
          for (int x = 0; x < side; x++) begin
            if (result.dilated[c][r][x]) begin
              p = tile.pixel[c][r][x];
              result.area[c] += 1;
              result.intensity[c] += p;
              result.squares[c] += longint'(p) * longint'(p);
              if (p > result.peak[c])
                result.peak[c] = p;
              greatest = p > int'(cfg.spot[c]);
              for (int i = -1; i <= 1; i++)
                for (int j = -1; j <= 1; j++)
                  if ((i != 0 || j != 0) && in_tile(r + i, x + j) && tile.pixel[c][r + i][x + j] >= p)
                    greatest = 0;
              if (greatest)
                result.spots[c] += 1;
            end
          end
        end

        // co-occurrence with the left and upper neighbour
        for (int i = 0; i < 10; i++)
          for (int j = 0; j < 10; j++)
            counts[i][j] = 0;
        for (int r = 0; r < side; r++) begin
          for (int x = 0; x < side; x++) begin
            if (result.dilated[c][r][x] && x > 0 && result.dilated[c][r][x - 1]) begin
              low = (level[r][x] < level[r][x - 1]) ? level[r][x] : level[r][x - 1];
              high = (level[r][x] < level[r][x - 1]) ? level[r][x - 1] : level[r][x];
              counts[low][high] += 1;
            end
            if (result.dilated[c][r][x] && r > 0 && result.dilated[c][r - 1][x]) begin
              low = (level[r][x] < level[r - 1][x]) ? level[r][x] : level[r - 1][x];
              high = (level[r][x] < level[r - 1][x]) ? level[r - 1][x] : level[r][x];
              counts[low][high] += 1;
            end
          end
        end
        result.pairs[c] = 0;
        result.contrast[c] = 0;
        result.energy[c] = 0;
        result.homogeneity[c] = 0;
        for (int i = 0; i < levels; i++) begin
          for (int j = i; j < levels; j++) begin
            result.pairs[c] += counts[i][j];
            result.contrast[c] += longint'(counts[i][j]) * (j - i) * (j - i);
            result.energy[c] += longint'(counts[i][j]) * counts[i][j] * ((i == j) ? 2 : 1);
            result.homogeneity[c] += longint'(counts[i][j]) * weight(j - i);
          end
        end
      end

      // record
      result.record[0] = '0;
      result.record[0][15:0] = tile.tag;
      result.record[0][23:16] = cfg.seq;
      result.record[0][27:24] = 4'(levels);
      result.record[0][43:28] = 16'(index);
      result.record[0][59:56] = result.edge_flags;
      result.record[0][63:60] = result.clipped;
      for (int c = 0; c < channels; c++) begin
        result.record[1 + 3*c] = '0;
        result.record[1 + 3*c][10:0] = 11'(result.area[c]);
        result.record[1 + 3*c][32:11] = 22'(result.intensity[c]);
        result.record[1 + 3*c][42:33] = 10'(result.spots[c]);
        result.record[1 + 3*c][54:43] = 12'(result.peak[c]);
        result.record[2 + 3*c] = '0;
        result.record[2 + 3*c][33:0] = 34'(result.squares[c]);
        result.record[2 + 3*c][44:34] = 11'(result.pairs[c]);
        result.record[3 + 3*c] = '0;
        result.record[3 + 3*c][17:0] = 18'(result.contrast[c]);
        result.record[3 + 3*c][40:18] = 23'(result.energy[c]);
        result.record[3 + 3*c][59:41] = 19'(result.homogeneity[c]);
      end
      return result;
    endfunction

    function bit [51:0] image_beat(Tile tile, Result result, int n);
      bit [51:0] word;
      int r;
      int x;
      r = n / SIDE;
      x = n % SIDE;
      for (int c = 0; c < channels; c++)
        word[13*c +: 13] = {result.dilated[c][r][x], 12'(tile.pixel[c][r][x])};
      return word;
    endfunction

  endclass

endpackage
