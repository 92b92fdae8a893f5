// Vertex tagger testbench model
package vtx_tagger_tb_model;

  // Expected output beat
  typedef struct {
    logic [143:0] data;
    logic [2:0]   keep;
    logic         last;
    logic [15:0]  untagged;
    int           number;
    int           accept_cycle;
    int           phase;
    bit           first;
    int           list;
  } tag_beat_t;

  // Stream beats waiting in a source
  typedef struct {
    logic [191:0] data;
    logic [23:0]  keep;
    logic         last;
    int           gap;
    int           phase;
  } shower_beat_t;

  typedef struct {
    logic [95:0] data;
    logic [11:0] keep;
    logic        last;
    int          gap;
  } vertex_beat_t;

  // Six counters in register order, EVENTS in the low word
  typedef logic [191:0] counters_t;

  function automatic longint saturate12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic int table_index(logic [15:0] slope);
    longint magnitude;
    magnitude = longint'($signed(slope));
    if (magnitude < 0)
      magnitude = -magnitude;
    if (magnitude > 32767)
      magnitude = 32767;
    return int'((magnitude >> 10) & 31);
  endfunction

  // Unsaturated z0 and t0, rounded half up
  function automatic longint z0_exact(logic [63:0] shower);
    longint z;
    longint r;
    longint s;
    z = longint'(shower[12:0]);
    r = longint'(shower[24:13]);
    s = longint'($signed(shower[40:25]));
    return (z * 2048 - r * s + 1024) >>> 11;
  endfunction

  function automatic longint t0_exact(logic [63:0] shower, logic [11:0] g);
    longint t;
    longint r;
    t = longint'($signed(shower[54:41]));
    r = longint'(shower[24:13]);
    return (t * 512 - r * longint'(g) + 256) >>> 9;
  endfunction

  function automatic logic [63:0] shower_record(int z, int r, int slope, int t, int cluster);
    logic [63:0] shower;
    shower[12:0] = 13'(z);
    shower[24:13] = 12'(r);
    shower[40:25] = 16'(slope);
    shower[54:41] = 14'(t);
    shower[63:55] = 9'(cluster);
    return shower;
  endfunction

  function automatic logic [23:0] vertex_entry(int z, int t);
    return {12'(t), 12'(z)};
  endfunction

  function automatic int popcount3(logic [2:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]);
  endfunction

  // Tag record fields for reports
  function automatic string tag_text(logic [47:0] tag);
    return $sformatf("id=%0d index=%0d count=%0d none=%0d z0=%0d t0=%0d zsat=%0d tsat=%0d trunc=%0d",
                     tag[8:0], tag[13:9], tag[19:14], tag[20], $signed(tag[32:21]), $signed(tag[44:33]),
                     tag[45], tag[46], tag[47]);
  endfunction

  function automatic string shower_text(logic [63:0] shower);
    return $sformatf("z=%0d r=%0d s=%0d t=%0d id=%0d", shower[12:0], shower[24:13], $signed(shower[40:25]),
                     $signed(shower[54:41]), shower[63:55]);
  endfunction

endpackage
