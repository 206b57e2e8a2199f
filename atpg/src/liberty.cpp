// ==========================================================================
// liberty.cpp    Liberty reader and cell function models
// ==========================================================================

#include "atpg.hpp"

#include <cctype>
#include <cstring>
#include <fstream>
#include <functional>
#include <sstream>

void fail_at(const std::string &file, int line, const std::string &message) {
    throw InputError(file + ":" + std::to_string(line) + ": " + message);
}

// ==========================================================================
// Expressions
// ==========================================================================

ExprPtr expr_var(int var) {
    auto e = std::make_shared<Expr>();
    e->op = Expr::VAR;
    e->var = var;
    return e;
}

ExprPtr expr_const(bool value) {
    auto e = std::make_shared<Expr>();
    e->op = Expr::CONST;
    e->value = value;
    return e;
}

ExprPtr expr_x() {
    auto e = std::make_shared<Expr>();
    e->op = Expr::XVAL;
    return e;
}

static ExprPtr expr_binary(Expr::Op op, ExprPtr a, ExprPtr b) {
    auto e = std::make_shared<Expr>();
    e->op = op;
    e->a = std::move(a);
    e->b = std::move(b);
    return e;
}

ExprPtr expr_not(ExprPtr a) {
    auto e = std::make_shared<Expr>();
    e->op = Expr::NOT;
    e->a = std::move(a);
    return e;
}

ExprPtr expr_and(ExprPtr a, ExprPtr b) { return expr_binary(Expr::AND, a, b); }
ExprPtr expr_or(ExprPtr a, ExprPtr b) { return expr_binary(Expr::OR, a, b); }

ExprPtr expr_mux(ExprPtr select, ExprPtr when1, ExprPtr when0) {
    return expr_or(expr_and(select, when1), expr_and(expr_not(select), when0));
}

ExprPtr expr_rename(const ExprPtr &e, const std::vector<int> &map) {
    if (!e) return e;
    auto r = std::make_shared<Expr>(*e);
    if (e->op == Expr::VAR) r->var = map.at(e->var);
    r->a = expr_rename(e->a, map);
    r->b = expr_rename(e->b, map);
    return r;
}

// Function strings: ! and ' invert, ^ xor, * & or juxtaposition and, + | or
namespace {
struct FunctionParser {
    const std::string &text;
    std::vector<std::string> &names;
    const std::string &file;
    int line;
    size_t pos = 0;

    void skip() {
        while (pos < text.size() && isspace((unsigned char)text[pos])) pos++;
    }
    [[noreturn]] void error(const std::string &what) {
        fail_at(file, line, "cannot parse function \"" + text + "\": " + what);
    }
    bool starts_factor() {
        skip();
        if (pos >= text.size()) return false;
        char c = text[pos];
        return c == '(' || c == '!' || isalnum((unsigned char)c) || c == '_';
    }
    ExprPtr factor() {
        skip();
        if (pos >= text.size()) error("unexpected end");
        ExprPtr e;
        char c = text[pos];
        if (c == '!') {
            pos++;
            e = expr_not(factor());
        } else if (c == '(') {
            pos++;
            e = disjunction();
            skip();
            if (pos >= text.size() || text[pos] != ')') error("missing )");
            pos++;
        } else if (isalnum((unsigned char)c) || c == '_') {
            size_t start = pos;
            while (pos < text.size() &&
                   (isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '[' ||
                    text[pos] == ']'))
                pos++;
            std::string word = text.substr(start, pos - start);
            if (word == "0" || word == "1") {
                e = expr_const(word == "1");
            } else {
                if (isdigit((unsigned char)word[0])) error("bad name " + word);
                int index = -1;
                for (size_t i = 0; i < names.size(); i++)
                    if (names[i] == word) index = (int)i;
                if (index < 0) {
                    index = (int)names.size();
                    names.push_back(word);
                }
                e = expr_var(index);
            }
        } else {
            error(std::string("unexpected '") + c + "'");
        }
        skip();
        while (pos < text.size() && text[pos] == '\'') {
            pos++;
            e = expr_not(e);
            skip();
        }
        return e;
    }
    ExprPtr exclusive() {
        ExprPtr e = factor();
        skip();
        while (pos < text.size() && text[pos] == '^') {
            pos++;
            e = expr_binary(Expr::XOR, e, factor());
            skip();
        }
        return e;
    }
    ExprPtr conjunction() {
        ExprPtr e = exclusive();
        for (;;) {
            skip();
            if (pos < text.size() && (text[pos] == '*' || text[pos] == '&')) {
                pos++;
                e = expr_and(e, exclusive());
            } else if (starts_factor()) {
                e = expr_and(e, exclusive());
            } else {
                return e;
            }
        }
    }
    ExprPtr disjunction() {
        ExprPtr e = conjunction();
        for (;;) {
            skip();
            if (pos < text.size() && (text[pos] == '+' || text[pos] == '|')) {
                pos++;
                e = expr_or(e, conjunction());
            } else {
                return e;
            }
        }
    }
};
}  // namespace

ExprPtr parse_function(const std::string &text, std::vector<std::string> &names,
                       const std::string &file, int line) {
    FunctionParser p{text, names, file, line};
    ExprPtr e = p.disjunction();
    p.skip();
    if (p.pos != text.size()) p.error("trailing text");
    return e;
}

// ==========================================================================
// Programs
// ==========================================================================

static void emit(const ExprPtr &e, Program &p, int &depth) {
    switch (e->op) {
    case Expr::VAR:
        p.code.push_back({OP_IN, (uint8_t)e->var});
        depth++;
        break;
    case Expr::CONST:
        p.code.push_back({e->value ? OP_C1 : OP_C0, 0});
        depth++;
        break;
    case Expr::XVAL:
        p.code.push_back({OP_CX, 0});
        depth++;
        break;
    case Expr::NOT:
        emit(e->a, p, depth);
        p.code.push_back({OP_NOT, 0});
        break;
    default:
        emit(e->a, p, depth);
        emit(e->b, p, depth);
        p.code.push_back({e->op == Expr::AND ? OP_AND : e->op == Expr::OR ? OP_OR : OP_XOR, 0});
        depth--;
        break;
    }
    p.depth = std::max(p.depth, depth);
}

Program compile(const ExprPtr &e, int inputs) {
    Program p;
    p.inputs = inputs;
    int depth = 0;
    emit(e, p, depth);
    bool has_x = false;
    for (auto &ins : p.code)
        if (ins.op == OP_CX) has_x = true;
    if (inputs <= 6 && !has_x) {
        std::vector<uint64_t> stack;
        uint64_t truth = 0;
        for (int m = 0; m < (1 << inputs); m++) {
            stack.clear();
            for (auto &ins : p.code) {
                switch (ins.op) {
                case OP_IN: stack.push_back((m >> ins.arg) & 1); break;
                case OP_C0: stack.push_back(0); break;
                case OP_C1: stack.push_back(1); break;
                case OP_NOT: stack.back() ^= 1; break;
                default: {
                    uint64_t b = stack.back();
                    stack.pop_back();
                    uint64_t &a = stack.back();
                    a = ins.op == OP_AND ? (a & b) : ins.op == OP_OR ? (a | b) : (a ^ b);
                }
                }
            }
            if (stack.back()) truth |= 1ull << m;
        }
        p.truth = truth;
        p.truth_valid = true;
    }
    return p;
}

// ==========================================================================
// Liberty syntax
// ==========================================================================

const std::string *LibGroup::attr(const std::string &name) const {
    for (auto &a : attrs)
        if (a.first == name) return &a.second;
    return nullptr;
}

int LibGroup::attr_line(const std::string &name) const {
    for (size_t i = 0; i < attrs.size(); i++)
        if (attrs[i].first == name) return attr_lines[i];
    return line;
}

namespace {
struct Token {
    enum Kind { WORD, STRING, PUNCT, END } kind;
    std::string text;
    int line;
};

struct LibLexer {
    std::string data, file;
    size_t pos = 0;
    int line = 1;

    Token next() {
        for (;;) {
            while (pos < data.size()) {
                char d = data[pos];
                if (d == '\n') line++;
                if (isspace((unsigned char)d) ||
                    (d == '\\' && pos + 1 < data.size() && (data[pos + 1] == '\n' || data[pos + 1] == '\r'))) {
                    pos++;
                    continue;
                }
                break;
            }
            if (pos + 1 < data.size() && data[pos] == '/' && data[pos + 1] == '*') {
                size_t end = data.find("*/", pos + 2);
                if (end == std::string::npos) fail_at(file, line, "unterminated comment");
                for (size_t i = pos; i < end; i++)
                    if (data[i] == '\n') line++;
                pos = end + 2;
                continue;
            }
            if (pos + 1 < data.size() && data[pos] == '/' && data[pos + 1] == '/') {
                while (pos < data.size() && data[pos] != '\n') pos++;
                continue;
            }
            break;
        }
        if (pos >= data.size()) return {Token::END, "", line};
        char c = data[pos];
        if (c == '"') {
            int start_line = line;
            std::string text;
            pos++;
            while (pos < data.size() && data[pos] != '"') {
                if (data[pos] == '\\' && pos + 1 < data.size() && (data[pos + 1] == '\n' || data[pos + 1] == '\r')) {
                    pos++;
                    continue;
                }
                if (data[pos] == '\n') line++;
                text += data[pos++];
            }
            if (pos >= data.size()) fail_at(file, start_line, "unterminated string");
            pos++;
            return {Token::STRING, text, start_line};
        }
        if (strchr("(){}:;,", c)) {
            pos++;
            return {Token::PUNCT, std::string(1, c), line};
        }
        size_t start = pos;
        int bracket = 0;
        while (pos < data.size()) {
            char d = data[pos];
            if (d == '[') bracket++;
            if (d == ']') bracket--;
            if (isspace((unsigned char)d) || d == '"' || strchr("(){};,", d)) break;
            if (d == ':' && bracket <= 0) break;
            if (d == '\\') break;
            pos++;
        }
        if (pos == start) fail_at(file, line, std::string("unexpected character '") + c + "'");
        return {Token::WORD, data.substr(start, pos - start), line};
    }
};

struct LibParser {
    LibLexer lex;
    Token tok;
    void advance() { tok = lex.next(); }
    [[noreturn]] void error(const std::string &what) {
        fail_at(lex.file, tok.line, what + (tok.kind == Token::END ? " at end of file" : " near '" + tok.text + "'"));
    }
    bool is(const char *p) { return tok.kind == Token::PUNCT && tok.text == p; }
    void expect(const char *p) {
        if (!is(p)) error(std::string("expected '") + p + "'");
        advance();
    }

    // statement: name : value ; | name ( args ) ; | name ( args ) { ... }
    void statement(LibGroup &parent) {
        if (tok.kind != Token::WORD) error("expected a name");
        std::string name = tok.text;
        int line = tok.line;
        advance();
        if (is(":")) {
            advance();
            std::string value;
            int count = 0;
            while (!is(";") && !is("}") && tok.kind != Token::END) {
                if (tok.kind == Token::PUNCT && tok.text != ":") error("unexpected punctuation in value");
                if (count++) value += " ";
                value += tok.text;
                advance();
                if (tok.line != line && !is(";")) break;
            }
            if (count == 0) error("missing value of " + name);
            if (is(";")) advance();
            parent.attrs.push_back({name, value});
            parent.attr_lines.push_back(line);
            return;
        }
        if (!is("(")) error("expected ':' or '(' after " + name);
        advance();
        std::vector<std::string> args;
        while (!is(")")) {
            if (tok.kind == Token::END) error("unterminated argument list");
            if (is(",")) {
                advance();
                continue;
            }
            if (tok.kind == Token::PUNCT && tok.text != ":") error("unexpected punctuation in arguments");
            args.push_back(tok.text);
            advance();
        }
        advance();
        if (is("{")) {
            advance();
            auto group = std::make_unique<LibGroup>();
            group->type = name;
            group->args = args;
            group->file = lex.file;
            group->line = line;
            while (!is("}")) {
                if (tok.kind == Token::END) fail_at(lex.file, line, "group " + name + " is not closed");
                statement(*group);
            }
            advance();
            parent.groups.push_back(std::move(group));
            return;
        }
        if (is(";")) advance();
        std::string joined;
        for (auto &a : args) joined += (joined.empty() ? "" : ",") + a;
        parent.attrs.push_back({name + "()", joined});
        parent.attr_lines.push_back(line);
    }
};
}  // namespace

std::unique_ptr<LibGroup> parse_liberty(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw InputError(path + ": cannot open");
    std::stringstream ss;
    ss << in.rdbuf();
    LibParser p;
    p.lex.data = ss.str();
    p.lex.file = path;
    p.advance();
    LibGroup top;
    top.file = path;
    p.statement(top);
    if (p.tok.kind != Token::END) p.error("text after the library group");
    if (top.groups.size() != 1 || top.groups[0]->type != "library")
        fail_at(path, 1, "file holds no library group");
    return std::move(top.groups[0]);
}

// ==========================================================================
// Cell models
// ==========================================================================

void Library::load(const std::string &path, bool macro) {
    roots.push_back(parse_liberty(path));
    const LibGroup *lib = roots.back().get();
    for (auto &g : lib->groups) {
        if (g->type != "cell") continue;
        if (g->args.size() != 1) fail_at(g->file, g->line, "cell group needs one name");
        cell_groups[g->args[0]] = g.get();
        macro_cells[g->args[0]] = macro;
    }
}

static PinDir parse_dir(const std::string &s, const std::string &file, int line) {
    if (s == "input") return PinDir::IN;
    if (s == "output") return PinDir::OUT;
    if (s == "inout") return PinDir::INOUT;
    if (s == "internal") return PinDir::INTERNAL;
    fail_at(file, line, "unknown pin direction " + s);
}

static const LibGroup *find_type(const LibGroup *lib, const std::string &name) {
    for (auto &g : lib->groups)
        if (g->type == "type" && g->args.size() == 1 && g->args[0] == name) return g.get();
    return nullptr;
}

const CellType &Library::model(const std::string &cell, const std::string &nfile, int nline) {
    auto found = models.find(cell);
    if (found != models.end()) return *found->second;
    auto git = cell_groups.find(cell);
    if (git == cell_groups.end()) fail_at(nfile, nline, "cell " + cell + " is in no Liberty file");
    const LibGroup &g = *git->second;
    auto m = std::make_unique<CellType>();
    CellType &c = *m;
    c.name = cell;
    c.file = g.file;
    c.line = g.line;
    bool macro = macro_cells[cell];

    const LibGroup *lib = nullptr;
    for (auto &r : roots)
        for (auto &x : r->groups)
            if (x.get() == &g) lib = r.get();

    // pins and buses
    auto add_pin = [&](const LibGroup &pg, const std::string &name, const std::string *dir_text) {
        CellPin p;
        p.name = name;
        p.line = pg.line;
        const std::string *d = pg.attr("direction");
        if (!d) d = dir_text;
        if (!d) fail_at(pg.file, pg.line, "pin " + name + " of " + cell + " has no direction");
        p.dir = parse_dir(*d, pg.file, pg.attr_line("direction"));
        if (auto pad = pg.attr("is_pad")) p.is_pad = *pad == "true";
        if (p.is_pad) c.pad_cell = true;
        c.pin_index[name] = (int)c.pins.size();
        c.pins.push_back(p);
        return (int)c.pins.size() - 1;
    };
    std::vector<const LibGroup *> pin_groups;
    for (auto &sub : g.groups) {
        if (sub->type == "pin") {
            for (auto &name : sub->args) {
                add_pin(*sub, name, nullptr);
                pin_groups.push_back(sub.get());
            }
        } else if (sub->type == "bus") {
            if (sub->args.size() != 1) fail_at(sub->file, sub->line, "bus needs one name");
            const std::string *bt = sub->attr("bus_type");
            if (!bt) fail_at(sub->file, sub->line, "bus without bus_type");
            const LibGroup *type = lib ? find_type(lib, *bt) : nullptr;
            if (!type) fail_at(sub->file, sub->attr_line("bus_type"), "unknown bus_type " + *bt);
            const std::string *from = type->attr("bit_from"), *to = type->attr("bit_to");
            if (!from || !to) fail_at(type->file, type->line, "type without bit_from/bit_to");
            int f = std::stoi(*from), t = std::stoi(*to);
            const std::string *d = sub->attr("direction");
            if (!d) fail_at(sub->file, sub->line, "bus without direction");
            std::vector<std::string> bits;
            int step = f >= t ? -1 : 1;
            for (int i = f;; i += step) {
                std::string name = sub->args[0] + "[" + std::to_string(i) + "]";
                add_pin(*sub, name, d);
                pin_groups.push_back(sub.get());
                bits.push_back(name);
                if (i == t) break;
            }
            c.buses[sub->args[0]] = bits;
        }
    }

    if (macro) {
        c.kind = CellKind::MACRO;
        models[cell] = std::move(m);
        return c;
    }

    bool has_ff = false, has_latch = false;
    const LibGroup *seq = nullptr;
    for (auto &sub : g.groups) {
        if (sub->type == "ff" || sub->type == "latch") {
            if (seq) fail_at(sub->file, sub->line, cell + " has more than one state group");
            seq = sub.get();
            has_ff = sub->type == "ff";
            has_latch = sub->type == "latch";
        } else if (sub->type == "ff_bank" || sub->type == "latch_bank") {
            fail_at(sub->file, sub->line, cell + ": " + sub->type + " is not modelled");
        }
    }
    const std::string *cg = g.attr("clock_gating_integrated_cell");

    // variable names: pins first, then the state pair
    std::vector<std::string> names;
    for (auto &p : c.pins) names.push_back(p.name);
    if (seq) {
        if (seq->args.size() != 2) fail_at(seq->file, seq->line, "state group needs two names");
        c.state_var = (int)names.size();
        names.push_back(seq->args[0]);
        c.state_inv_var = (int)names.size();
        names.push_back(seq->args[1]);
    }
    size_t known = names.size();
    auto parse = [&](const LibGroup &owner, const std::string &attr) -> ExprPtr {
        const std::string *text = owner.attr(attr);
        if (!text) return nullptr;
        ExprPtr e = parse_function(*text, names, owner.file, owner.attr_line(attr));
        if (names.size() != known)
            fail_at(owner.file, owner.attr_line(attr), cell + ": " + attr + " names unknown signal " + names.back());
        return e;
    };

    for (size_t i = 0; i < c.pins.size(); i++) {
        const LibGroup &pg = *pin_groups[i];
        CellPin &p = c.pins[i];
        if (pg.type == "bus") continue;
        p.function = parse(pg, "function");
        p.three_state = parse(pg, "three_state");
        if (pg.attr("state_function") && !cg)
            fail_at(pg.file, pg.attr_line("state_function"), cell + ": state_function is not modelled");
        if (pg.attr("x_function"))
            fail_at(pg.file, pg.attr_line("x_function"), cell + ": x_function is not modelled");
        auto flag = [&](const char *a) {
            const std::string *v = pg.attr(a);
            return v && *v == "true";
        };
        if (flag("clock_gate_enable_pin")) c.cg_enable = (int)i;
        if (flag("clock_gate_test_pin")) c.cg_test = (int)i;
        if (flag("clock_gate_clock_pin")) c.cg_clock = (int)i;
        if (flag("clock_gate_out_pin")) c.cg_out = (int)i;
    }

    int outputs = 0;
    for (auto &p : c.pins)
        if (p.dir == PinDir::OUT || p.dir == PinDir::INOUT) outputs++;
    for (auto &p : c.pins)
        if (p.dir == PinDir::INOUT)
            fail_at(g.file, p.line, cell + ": bidirectional pin " + p.name + " is not modelled");

    if (cg) {
        if (cg->rfind("latch_posedge", 0) != 0)
            fail_at(g.file, g.attr_line("clock_gating_integrated_cell"), cell + ": clock gate type " + *cg + " is not modelled");
        if (c.cg_enable < 0 || c.cg_clock < 0 || c.cg_out < 0)
            fail_at(g.file, g.line, cell + ": clock gate pins are not marked");
        c.kind = CellKind::CLOCK_GATE;
        ExprPtr enable = expr_var(c.cg_enable);
        if (c.cg_test >= 0) enable = expr_or(enable, expr_var(c.cg_test));
        c.enable = enable;
        for (size_t i = 0; i < c.pins.size(); i++)
            if (c.pins[i].dir == PinDir::OUT && (int)i != c.cg_out)
                fail_at(g.file, c.pins[i].line, cell + ": extra output on a clock gate");
        c.pins[c.cg_out].function = expr_and(expr_var(c.cg_clock), enable);
    } else if (seq) {
        c.kind = has_ff ? CellKind::FF : CellKind::LATCH;
        c.clear = parse(*seq, "clear");
        c.preset = parse(*seq, "preset");
        for (int k = 1; k <= 2; k++) {
            std::string name = "clear_preset_var" + std::to_string(k);
            const std::string *v = seq->attr(name);
            if (!v) continue;
            if (*v != "L" && *v != "H" && *v != "X")
                fail_at(seq->file, seq->attr_line(name), cell + ": " + name + " " + *v + " is not modelled");
            (k == 1 ? c.clear_preset_var1 : c.clear_preset_var2) = (*v)[0];
        }
        if (has_ff) {
            c.clocked_on = parse(*seq, "clocked_on");
            c.next_state = parse(*seq, "next_state");
            if (!c.clocked_on || !c.next_state) fail_at(seq->file, seq->line, cell + ": ff without clocked_on or next_state");
            if (seq->attr("clocked_on_also")) fail_at(seq->file, seq->line, cell + ": clocked_on_also is not modelled");
        }
        if (has_latch) {
            c.enable = parse(*seq, "enable");
            c.data_in = parse(*seq, "data_in");
            if (!c.enable || !c.data_in) fail_at(seq->file, seq->line, cell + ": latch without enable or data_in");
        }
        for (auto &p : c.pins) {
            if (p.dir != PinDir::OUT) continue;
            if (!p.function) fail_at(g.file, p.line, cell + ": output " + p.name + " has no function");
            if (p.three_state) fail_at(g.file, p.line, cell + ": three-state sequential output is not modelled");
        }
    } else {
        for (auto &sub : g.groups)
            if (sub->type == "statetable") fail_at(sub->file, sub->line, cell + ": statetable is not modelled");
        if (outputs == 0) {
            c.kind = CellKind::PHYSICAL;
        } else {
            c.kind = CellKind::COMB;
            for (auto &p : c.pins)
                if (p.dir == PinDir::OUT && !p.function)
                    fail_at(g.file, p.line, cell + ": output " + p.name + " has no function");
        }
    }

    // functions of combinational outputs may read pins only
    if (c.kind == CellKind::COMB || c.kind == CellKind::CLOCK_GATE) {
        std::function<void(const ExprPtr &, const CellPin &)> check = [&](const ExprPtr &e, const CellPin &p) {
            if (!e) return;
            if (e->op == Expr::VAR) {
                if (e->var >= (int)c.pins.size() || c.pins[e->var].dir == PinDir::OUT)
                    fail_at(g.file, p.line, cell + ": function of " + p.name + " reads a non-input");
            }
            check(e->a, p);
            check(e->b, p);
        };
        for (auto &p : c.pins) {
            check(p.function, p);
            check(p.three_state, p);
        }
    }
    models[cell] = std::move(m);
    return c;
}
