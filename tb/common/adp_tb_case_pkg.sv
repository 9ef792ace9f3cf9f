package adp_tb_case_pkg;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned max_messages = 40;

  function automatic void pass_check();
    passed++;
  endfunction

  function automatic void fail_check(string message);
    failed++;
    if (failed <= max_messages) $display("ERROR %0t %s", $time, message);
    if (failed == max_messages + 1) $display("ERROR further failures not shown");
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) pass_check();
    else fail_check(message);
  endfunction

  // prints the summary and the verdict that tb/run.sh looks for
  function automatic void finish_bench();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  endfunction

  function automatic string case_path(string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    return {folder, "/", name};
  endfunction

  // case names come from tb/run.sh as a comma separated plusarg
  function automatic void case_names(output string names[$]);
    string list;
    int start = 0;
    names.delete();
    if (!$value$plusargs("case_list=%s", list)) return;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // key = value lines, integers only
  function automatic int read_meta(string path, output longint values[string]);
    int fd;
    string line, key;
    longint value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_check($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      line = strip(line);
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s = %d", key, value) == 2) values[key] = value;
    end
    $fclose(fd);
    return values.num();
  endfunction

  function automatic longint meta_value(longint values[string], string key, string where);
    if (!values.exists(key)) begin
      fail_check($sformatf("%s has no %s", where, key));
      return 0;
    end
    return values[key];
  endfunction

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic string strip(string line);
    int first = 0;
    int last = line.len() - 1;
    while (first <= last && (line[first] == " " || line[first] == "\t")) first++;
    while (last >= first && (line[last] == " " || line[last] == "\t" || line[last] == "\n"
                             || line[last] == "\r")) last--;
    return first > last ? "" : line.substr(first, last);
  endfunction

  // hex words, one a line, blank lines and lines starting with # or // skipped
  function automatic int read_hex(string path, output logic [143:0] words[$]);
    int fd;
    string line;
    logic [143:0] value;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_check($sformatf("cannot open %s", path));
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      line = strip(line);
      if (line.len() == 0 || line[0] == "#" || (line.len() > 1 && line.substr(0, 1) == "//")) continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail_check($sformatf("%s: unparsed line '%s'", path, line));
        $fclose(fd);
        return -1;
      end
      words.push_back(value);
    end
    $fclose(fd);
    return words.size();
  endfunction

  typedef logic [63:0] words_t[$];

  // frame file as link words, at least four of them
  function automatic bit load_words(string path, output words_t words);
    logic [143:0] raw[$];
    words.delete();
    if (read_hex(path, raw) < 4) begin
      fail_check($sformatf("%s holds no frame", path));
      return 0;
    end
    foreach (raw[i]) words.push_back(raw[i][63:0]);
    return 1;
  endfunction

endpackage
