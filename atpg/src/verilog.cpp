// ==========================================================================
// verilog.cpp    Reader of the flat structural netlist
// ==========================================================================

#include "atpg.hpp"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <fstream>
#include <sstream>

int Netlist::net(const std::string &name) {
    auto it = net_index.find(name);
    if (it != net_index.end()) return it->second;
    int id = (int)net_names.size();
    net_names.push_back(name);
    net_index[name] = id;
    return id;
}

namespace {
struct VToken {
    enum Kind { ID, NUMBER, PUNCT, END } kind;
    std::string text;
    int line;
};

struct VLexer {
    std::string data, file;
    size_t pos = 0;
    int line = 1;

    VToken next() {
        for (;;) {
            while (pos < data.size() && isspace((unsigned char)data[pos])) {
                if (data[pos] == '\n') line++;
                pos++;
            }
            if (pos + 1 < data.size() && data[pos] == '/' && data[pos + 1] == '/') {
                while (pos < data.size() && data[pos] != '\n') pos++;
                continue;
            }
            if (pos + 1 < data.size() && data[pos] == '/' && data[pos + 1] == '*') {
                size_t end = data.find("*/", pos + 2);
                if (end == std::string::npos) fail_at(file, line, "unterminated comment");
                for (size_t i = pos; i < end; i++)
                    if (data[i] == '\n') line++;
                pos = end + 2;
                continue;
            }
            break;
        }
        if (pos >= data.size()) return {VToken::END, "", line};
        char c = data[pos];
        if (c == '\\') {
            size_t start = ++pos;
            while (pos < data.size() && !isspace((unsigned char)data[pos])) pos++;
            if (pos == start) fail_at(file, line, "empty escaped name");
            return {VToken::ID, data.substr(start, pos - start), line};
        }
        if (isalpha((unsigned char)c) || c == '_') {
            size_t start = pos;
            while (pos < data.size() && (isalnum((unsigned char)data[pos]) || data[pos] == '_' || data[pos] == '$')) pos++;
            return {VToken::ID, data.substr(start, pos - start), line};
        }
        if (isdigit((unsigned char)c) || c == '\'') {
            size_t start = pos;
            while (pos < data.size() && (isalnum((unsigned char)data[pos]) || data[pos] == '\'' || data[pos] == '_')) pos++;
            return {VToken::NUMBER, data.substr(start, pos - start), line};
        }
        if (strchr("(),;.{}[]:=", c)) {
            pos++;
            return {VToken::PUNCT, std::string(1, c), line};
        }
        fail_at(file, line, std::string("unexpected character '") + c + "'");
    }
};

struct VParser {
    VLexer lex;
    VToken tok;
    Netlist &nl;
    std::unordered_map<std::string, std::pair<int, int>> ranges;

    explicit VParser(Netlist &n) : nl(n) {}
    void advance() { tok = lex.next(); }
    [[noreturn]] void error(const std::string &what) {
        fail_at(lex.file, tok.line, what + (tok.kind == VToken::END ? " at end of file" : " near '" + tok.text + "'"));
    }
    bool is(const char *p) { return tok.kind == VToken::PUNCT && tok.text == p; }
    bool keyword(const char *k) { return tok.kind == VToken::ID && tok.text == k; }
    void expect(const char *p) {
        if (!is(p)) error(std::string("expected '") + p + "'");
        advance();
    }
    std::string identifier() {
        if (tok.kind != VToken::ID) error("expected a name");
        std::string s = tok.text;
        advance();
        return s;
    }
    int number() {
        if (tok.kind != VToken::NUMBER) error("expected a number");
        for (char c : tok.text)
            if (!isdigit((unsigned char)c)) error("expected a plain number");
        int v = std::stoi(tok.text);
        advance();
        return v;
    }

    // A net reference: name, name[bit], name[msb:lsb], literal or {list}
    void reference(std::vector<int> &bits) {
        if (is("{")) {
            advance();
            for (;;) {
                reference(bits);
                if (is(",")) {
                    advance();
                    continue;
                }
                expect("}");
                return;
            }
        }
        if (tok.kind == VToken::NUMBER) {
            std::string t = tok.text;
            int line = tok.line;
            advance();
            size_t q = t.find('\'');
            if (q == std::string::npos) fail_at(lex.file, line, "unsized constant " + t + " is not supported");
            int width = std::stoi(t.substr(0, q));
            if (q + 1 >= t.size() || (t[q + 1] != 'b' && t[q + 1] != 'B'))
                fail_at(lex.file, line, "constant " + t + " is not binary");
            std::string digits = t.substr(q + 2);
            if ((int)digits.size() != width) fail_at(lex.file, line, "constant " + t + " does not match its width");
            for (char d : digits) {
                if (d == '0') bits.push_back(-2);
                else if (d == '1') bits.push_back(-3);
                else fail_at(lex.file, line, "constant " + t + " has a bit that is not 0 or 1");
            }
            return;
        }
        int line = tok.line;
        std::string name = identifier();
        auto range = ranges.find(name);
        if (is("[")) {
            advance();
            int msb = number(), lsb = msb;
            if (is(":")) {
                advance();
                lsb = number();
            }
            expect("]");
            int step = msb >= lsb ? -1 : 1;
            for (int i = msb;; i += step) {
                bits.push_back(nl.net(name + "[" + std::to_string(i) + "]"));
                if (i == lsb) break;
            }
            return;
        }
        if (range != ranges.end()) {
            int msb = range->second.first, lsb = range->second.second;
            int step = msb >= lsb ? -1 : 1;
            for (int i = msb;; i += step) {
                bits.push_back(nl.net(name + "[" + std::to_string(i) + "]"));
                if (i == lsb) break;
            }
            return;
        }
        (void)line;
        bits.push_back(nl.net(name));
    }

    void declaration(std::string kind) {
        advance();
        bool ranged = false;
        int msb = 0, lsb = 0;
        if (is("[")) {
            advance();
            msb = number();
            expect(":");
            lsb = number();
            expect("]");
            ranged = true;
        }
        for (;;) {
            std::string name = identifier();
            std::vector<std::string> bits;
            if (ranged) {
                ranges[name] = {msb, lsb};
                int step = msb >= lsb ? -1 : 1;
                for (int i = msb;; i += step) {
                    bits.push_back(name + "[" + std::to_string(i) + "]");
                    if (i == lsb) break;
                }
                std::reverse(bits.begin(), bits.end());
            } else {
                bits.push_back(name);
            }
            for (auto &b : bits) {
                nl.net(b);
                if (kind == "input") nl.inputs.push_back(b);
                if (kind == "output") nl.outputs.push_back(b);
            }
            if (is(",")) {
                advance();
                continue;
            }
            expect(";");
            return;
        }
    }

    void instance() {
        Instance inst;
        inst.line = tok.line;
        inst.cell = identifier();
        inst.name = identifier();
        if (is("#")) error("parameters are not supported");
        expect("(");
        while (!is(")")) {
            if (!is(".")) error("only named pin connections are supported");
            advance();
            Conn c;
            c.pin = identifier();
            expect("(");
            if (!is(")")) reference(c.nets);
            expect(")");
            inst.conns.push_back(std::move(c));
            if (is(",")) {
                advance();
                if (is(")")) error("empty connection");
            }
        }
        advance();
        expect(";");
        nl.instances.push_back(std::move(inst));
    }

    void module() {
        if (!keyword("module")) error("expected module");
        advance();
        nl.module = identifier();
        if (is("(")) {
            advance();
            while (!is(")")) {
                identifier();
                if (is(",")) advance();
                else if (!is(")")) error("expected , or )");
            }
            advance();
        }
        expect(";");
        for (;;) {
            if (tok.kind == VToken::END) error("module is not closed");
            if (keyword("endmodule")) {
                advance();
                break;
            }
            if (keyword("input") || keyword("output") || keyword("wire")) {
                declaration(tok.text);
            } else if (keyword("inout")) {
                error("inout ports are not modelled");
            } else if (keyword("assign")) {
                error("assign statements are not modelled");
            } else if (tok.kind == VToken::ID) {
                instance();
            } else {
                error("unexpected token");
            }
        }
        if (tok.kind != VToken::END) error("only one module is supported");
    }
};
}  // namespace

Netlist read_verilog(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw InputError(path + ": cannot open");
    std::stringstream ss;
    ss << in.rdbuf();
    Netlist nl;
    nl.path = path;
    VParser p(nl);
    p.lex.data = ss.str();
    p.lex.file = path;
    p.advance();
    p.module();
    return nl;
}
